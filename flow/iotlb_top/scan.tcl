# Scan flop swap

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
read_stage $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its mux-D scan twin, rebuilt under its own name. The reset synchronizers have
# asynchronous clears and no twin, and they stay out of the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size suffix]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_$suffix] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept synchronizer flops kept"

# clock gates keep scan_en on their test enables
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan: clock gate [$inst getName] has no scan_en on SE"
  }
}

global_connect
save_stage 2_scan
