# Scan flop swap

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
read_stage $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its mux-D scan twin. The twins have two more pins, so each flop is rebuilt
# under its own name. SDFH and SDFL have QN only, like the flops that synthesis was allowed.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge size suffix]} continue
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# clock gates stay as synthesis left them, with scan_en on their test enables
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan: clock gate [$inst getName] has no scan_en on SE"
    }
    incr gates
  }
}
puts "scan: $gates clock gates with scan_en on their test enable"

global_connect
save_stage 2_scan
