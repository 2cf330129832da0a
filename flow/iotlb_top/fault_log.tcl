# iotlb_top fault log patch on the routed layout

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block_name 8_fault_log

proc read_mode_constraints {} {
  set_mode func
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  set_mode shift
  read_constraints $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}

# Read the routed top of the release with both modes, each at the slow and the fast corner.
set ::clock_tree_built 1
read_db $::env(STAGE_INPUT)
puts "eco: start $::env(STAGE_INPUT), md5 [lindex [exec md5sum $::env(STAGE_INPUT)] 0]"
read_kit_libraries
read_mode_constraints
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(KIT_LIBS)
define_scene shift_fast -mode shift -liberty $::env(KIT_LIBS_FAST)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::dont_use_cells
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set scenes {slow fast shift_slow shift_fast}
set block [ord::get_db_block]
set db [ord::get_db]

# Worst setup and hold slack of each scene and the worst of the patched registers, in ps.
proc timing_figures {registers} {
  set figures {}
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    dict set figures $name setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures $name hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set pins [get_pins -quiet [lmap register $registers {string map {[ \\[ ] \\]} $register/D}]]
    foreach delay {max min} figure {patch_setup patch_hold} {
      set slacks [lmap path_end [find_timing_paths -path_delay $delay -scenes $name -to $pins -group_path_count 1000 \
          -endpoint_path_count 1] {get_property $path_end slack}]
      dict set figures $name $figure [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "nan"}]
    }
  }
  dict set figures limits slew [sta::max_slew_violation_count]
  dict set figures limits capacitance [sta::max_capacitance_violation_count]
  dict set figures limits fanout [sta::max_fanout_violation_count]
  return $figures
}

# Time the release as sign-off extracted it.
read_spef $::env(SIGNOFF_SPEF)
read_mode_constraints
set channel [open $::env(PATCH)]
set patched [lsort -unique [lmap line [split [read $channel] \n] {
  if {[lindex $line 0] ne "patch_drive"} continue
  lindex $line 1
}]]
close $channel
set before [timing_figures $patched]
set cells_before [llength [$block getInsts]]

# Note the middle of the patched registers, where the new cells go.
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $patched {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# Copy the cones. Each boundary signal comes from the layout's own net: the register's output, or a
# net of the base that carries the same value.
set created {}
set touched {}
proc layout_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    layout {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the layout has no net $name"
      }
    }
    register - new {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the layout has no register $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
    }
    default {
      error "eco: no way to find $reference in the layout"
    }
  }
  dict set ::touched [$net getName] $net
  return $net
}

proc patch_cell {name master} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  lappend ::created $cell
}

proc patch_connect {name pin reference} {
  [[$::block findInst $name] findITerm $pin] connect [layout_net $reference]
}

# The new register is a scan flop like the one beside it, on its clock and scan enable, and is
# stitched into the chain right after it.
proc patch_register {name master neighbour} {
  set next_to [$::block findInst $neighbour]
  set register [odb::dbInst_create $::block [$next_to getMaster] $name]
  lappend ::created $register
  foreach pin {CLK SE} {
    [$register findITerm $pin] connect [[$next_to findITerm $pin] getNet]
  }
  set chain [[$next_to findITerm QN] getNet]
  set successors [lmap iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set iterm
  }]
  if {[llength $successors] != 1} {
    error "eco: $neighbour feeds [llength $successors] scan inputs, not one"
  }
  set output [odb::dbNet_create $::block ${name}_scan]
  [$register findITerm QN] connect $output
  [$register findITerm SI] connect $chain
  [lindex $successors 0] connect $output
  dict set ::touched [$chain getName] $chain
  dict set ::touched [$output getName] $output
  puts "eco: register $name, a [[$next_to getMaster] getName], after $neighbour in its chain"
}

set released {}
proc patch_drive {name pin reference} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [layout_net $reference]
  if {$old ne "NULL"} {
    lappend ::released $old
    dict set ::touched [$old getName] $old
  }
}

source $::env(PATCH)

# Remove the logic that drove the patched registers and now drives nothing, back to the registers.
proc drives_nothing {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue [lmap net $released {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![drives_nothing $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend queue [$input getName]
      dict set touched [$input getName] $input
    }
  }
  lappend removed [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $created] cells added, [llength $removed] removed"
set channel [open $reports/$block_name.removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# Place new cells in free sites near their targets, with every other cell locked. The fill is
# taken out for the placer and put back under its own name wherever no new cell now stands, so
# that only the fill under the new cells gives way.
proc place_new_cells {cells} {
  set fills {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::fill_cells} continue
    lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  set moving {}
  foreach cell $cells {
    dict set moving $cell 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach cell $cells {
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Put back the fill that no new cell overlaps, by row.
  set taken {}
  foreach cell $cells {
    set box [$cell getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set dropped {}
  foreach fill $fills {
    lassign $fill name master x y orient
    set right [expr {$x + [$master getWidth]}]
    set overlaps 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
          set overlaps 1
        }
      }
    }
    if {$overlaps} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ECO_FILL_ $::fill_cells
  global_connect
  check_placement
  puts "eco: [llength $cells] cells placed, [llength $dropped] fill cells gave way"
  lappend ::fill_dropped {*}$dropped
}

# Route again every touched net, with its old wires taken off.
proc route_touched {name} {
  global_route -start_incremental
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $::touched] nets routed again"
  global_route -end_incremental -congestion_report_file $::reports/$name.congestion.rpt
  detailed_route -output_drc $::reports/$name.drc.rpt \
    -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer -verbose 1
  if {[file size $::reports/$name.drc.rpt] > 0} {
    error "eco: violations left after detailed route, see $::reports/$name.drc.rpt"
  }
}

proc touch_cells {cells} {
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
      }
    }
  }
}

# Aim each new cell at the middle of the placed cells that drive it or that it drives, on nets of
# up to eight pins, so that its wires stay short. The new register goes next to its neighbour in
# the chain, and cells with no placed neighbour at the patched registers' middle.
proc neighbours_middle {cell placed} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pins [$net getITerms]
    foreach other $pins {
      set inst [$other getInst]
      if {$inst eq $cell || ![dict exists $placed $inst]} continue
      if {[llength $pins] > 8 && ![$other isOutputSignal]} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
    [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]]
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach cell $created {
  dict unset placed $cell
}
for {set round 0} {$round < 3} {incr round} {
  set aims {}
  foreach cell $created {
    set aim [neighbours_middle $cell $placed]
    if {[llength $aim]} {
      dict set aims $cell $aim
    }
  }
  dict for {cell aim} $aims {
    $cell setLocation {*}$aim
    dict set placed $cell 1
  }
}
foreach cell $created {
  if {![dict exists $placed $cell]} {
    $cell setLocation $center_x $center_y
  }
}
set fill_dropped {}
place_new_cells $created

# Route the patch.
touch_cells $created
set channel [open $reports/$block_name.nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
route_touched $block_name
check_placement

# Mend slew and load limits that the patch broke, and route the buffers that this adds.
extract_for_timing $block_name.patched
read_mode_constraints
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$limits > 0} {
  puts "eco: $limits limit violations after the patch"
  set known {}
  foreach inst [$block getInsts] {
    dict set known $inst 1
  }
  repair_design
  set buffers [lmap inst [$block getInsts] {
    if {[dict exists $known $inst]} continue
    set inst
  }]
  puts "eco: [llength $buffers] buffers added by repair"
  set touched {}
  touch_cells $buffers
  place_new_cells $buffers
  route_touched $block_name.repair
  lappend created {*}$buffers
}
set channel [open $reports/$block_name.fill.txt w]
puts $channel [join [lsort $fill_dropped] \n]
close $channel

# Time the patched layout on its own extraction.
extract_for_timing $block_name
read_mode_constraints
set after [timing_figures $patched]
set lines [list [format "%-26s %12s %12s" figure before after]]
foreach name $scenes {
  foreach figure {setup hold patch_setup patch_hold} {
    lappend lines [format "%-26s %12s %12s" "$name $figure" \
      [format %.1f [dict get $before $name $figure]] [format %.1f [dict get $after $name $figure]]]
  }
}
foreach limit {slew capacitance fanout} {
  lappend lines [format "%-26s %12d %12d" "$limit violations" [dict get $before limits $limit] [dict get $after limits $limit]]
}
lappend lines [format "%-26s %12d %12d" cells $cells_before [llength [$block getInsts]]]
set table [join $lines \n]
puts $table
set channel [open $reports/$block_name.table.rpt w]
puts $channel $table
close $channel
foreach name $scenes {
  report_checks -path_delay max -scenes $name -to [get_pins [lmap register $patched {string map {[ \\[ ] \\]} $register/D}]] \
    -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $reports/$block_name.$name.setup.rpt
  report_checks -path_delay min -scenes $name -to [get_pins [lmap register $patched {string map {[ \\[ ] \\]} $register/D}]] \
    -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/$block_name.$name.hold.rpt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$block_name.limits.rpt

save_stage $block_name
write_verilog $::env(STAGE_DIR)/$block_name.v
