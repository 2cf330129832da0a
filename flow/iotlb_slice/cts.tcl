# iotlb_slice clock tree

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
read_stage $::env(STAGE_INPUT)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# find the root clock gate, the one cell on the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set root_gate {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICGx* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_gate [$iterm getInst]
  }
}
if {[llength $root_gate] != 1 || [llength [$clock_net getITerms]] != 1} {
  error "cts: the clock port must drive exactly one clock gate"
}
set root_clock_net [[$root_gate findITerm GCLK] getNet]

# Place the root gate on the first row above the clock pin, at a size that drives the tree's
# root. The gate's enable then sees the clock early, so that path loses the whole insertion
# delay of the tree below it.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gate_width [[$root_gate getMaster] getWidth]
set gate_x [expr {[$core xMin] + (($pin_x - $gate_width / 2 - [$core xMin]) / $site_width) * $site_width}]
$root_gate swapMaster [[ord::get_db] findMaster $root_gate_master]
$root_gate setLocation $gate_x [$core yMin]
$root_gate setPlacementStatus PLACED
detailed_placement
$root_gate setPlacementStatus FIRM
lassign [$root_gate getLocation] gate_x gate_y
puts [format "cts: root gate %s at %.3f %.3f um" [$root_gate getName] \
  [expr {double($gate_x) / $units}] [expr {double($gate_y) / $units}]]

# Take the SRAM clock pins off the tree, so that the tree builder does not give them a
# macro tree of their own that is clocked well before the registers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set iterm [$inst findITerm $macro_clock_pin]
  if {[$iterm getNet] ne $root_clock_net} {
    error "cts: [$inst getName] is not clocked by the root gate"
  }
  $iterm disconnect
  lappend macro_pins $iterm
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the tree"

# build the tree, with clock wires estimated on M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr none {*}[router_options clock_tree_synthesis]

# Hang each way's pair of SRAMs on the register tree through a buffer of its own in the pair's
# channel. Of the ungated tree nets nearest to the channel, the buffer's input joins the one
# that clocks the SRAMs closest to the registers' mean arrival.
proc ungated_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc clock_arrival {iterm} {
  get_property [get_pins [$iterm getName /]] arrival_max_rise
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_arrival [mean_clock_arrival clk slow]
puts [format "cts: mean register clock arrival %.1f ps" $register_arrival]
set tree_nets [lrange [ungated_tree_nets $root_clock_net] 1 end]

# one buffer a way, in the channel between the pair's clock pins
set pairs {}
foreach iterm $macro_pins {
  regexp {\[(\d+)\]\.u_(tag|data)\.} [string map {\\ {}} [[$iterm getInst] getName]] -> way role
  dict lappend pairs $way $iterm
}
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set branch_buffers {}
dict for {way iterms} $pairs {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$way"]
  set branch [odb::dbNet_create $block "sram_clock_$way"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set branch_buffers $way $buffer
}
detailed_placement

# try the nearest tree nets for each buffer's input
dict for {way buffer} $branch_buffers {
  lassign [$buffer getLocation] x y
  set nearest [lsort -integer -index 0 [lmap net $tree_nets {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net
  }]]
  set input [$buffer findITerm A]
  set sample [lindex [dict get $pairs $way] 0]
  set best {}
  foreach entry [lrange $nearest 0 [expr {$macro_branch_tries - 1}]] {
    lassign $entry distance net
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([clock_arrival $sample] - $register_arrival)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $distance]
    }
    $input disconnect
  }
  lassign $best gap net distance
  $input connect $net
  puts [format "cts: way %d SRAMs on %s from %s, %.1f um away" $way \
    [[[$buffer findITerm Y] getNet] getName] [$net getName] [expr {double($distance) / $units}]]
}
estimate_parasitics -placement
foreach iterm $macro_pins {
  puts [format "cts: %s clock arrival %.1f ps" [[$iterm getInst] getName] [clock_arrival $iterm]]
}

proc report_tree {name} {
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
  }
  report_timing_summary $name
}

# Port budgets now count from the tree's mean register arrival.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree 5_cts.before_repair

# Free scan_en for the repair, so that the chains' shift paths get hold repair too. Sign-off
# holds it in each mode.
unset_case_analysis [get_ports scan_en]

# repair setup and hold at both corners, with margin for flat timing at the top
repair_timing -setup -hold -hold_margin $hold_margin {*}[router_options repair_timing]
detailed_placement
check_placement

estimate_parasitics -placement
report_tree 5_cts
report_design_area
save_stage 5_cts
