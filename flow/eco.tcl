# Timing change on a routed layout

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Port budgets count from the register that the mean clock arrival picks when the constraints are
# read, so they are read again once the extracted wires are in: read before, they took a register
# of an earlier arrival, and this stage read the slice's worst hold 3 ps better than sign-off.
proc read_mode_constraints {} {
  set_mode func
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  set_mode shift
  read_constraints $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}

# Read the routed layout with both modes, each timed at the slow and the fast corner.
set ::clock_tree_built 1
read_db $::env(STAGE_INPUT)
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

# Worst setup and hold slack and setup TNS of each scene, in ps, with the counts of limit violations.
proc eco_figures {} {
  set figures {}
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    dict set figures $name setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures $name hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    dict set figures $name tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  }
  dict set figures limits slew [sta::max_slew_violation_count]
  dict set figures limits capacitance [sta::max_capacitance_violation_count]
  dict set figures limits fanout [sta::max_fanout_violation_count]
  return $figures
}

# Say what sign-off would fail, with the margins that the flow keeps in hand.
proc eco_needs {figures} {
  set needs {}
  foreach name $::scenes {
    if {[dict get $figures $name setup] < $::eco_setup_margin} {
      lappend needs "$name setup [format %.1f [dict get $figures $name setup]] ps"
    }
    if {[dict get $figures $name hold] < $::eco_hold_margin} {
      lappend needs "$name hold [format %.1f [dict get $figures $name hold]] ps"
    }
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $figures limits $limit] > 0} {
      lappend needs "[dict get $figures limits $limit] $limit violations"
    }
  }
  return $needs
}

proc eco_table {before after} {
  set lines [list [format "%-22s %12s %12s" figure before after]]
  foreach name $::scenes {
    foreach figure {setup tns hold} {
      set row [list "$name $figure"]
      foreach figures [list $before $after] {
        lappend row [expr {$figures eq "" ? "-" : [format %.1f [dict get $figures $name $figure]]}]
      }
      lappend lines [format "%-22s %12s %12s" {*}$row]
    }
  }
  foreach limit {slew capacitance fanout} {
    set row [list "$limit violations"]
    foreach figures [list $before $after] {
      lappend row [expr {$figures eq "" ? "-" : [dict get $figures limits $limit]}]
    }
    lappend lines [format "%-22s %12s %12s" {*}$row]
  }
  foreach key {cells area} {
    lappend lines [format "%-22s %12s %12s" $key [dict get $::layout_before $key] \
      [dict get $::layout_after $key]]
  }
  return [join $lines \n]
}

# Cell count and area of the block's own cells, taps and fill aside.
proc layout_figures {} {
  set cells 0
  set area 0.0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in [list {*}$::fill_cells $::tap_master]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return [dict create cells $cells area [format %.1f $area]]
}

# Clock gates are barred from repair, so a gate whose enable falls short of the setup margin takes
# the LVT cell of its size here, whose setup is about 16 ps shorter at SS. The footprint is the same.
proc swap_late_gates {margin} {
  set ends {}
  foreach scene $::scenes {
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_property $path_end endpoint]
    }
  }
  set gates {}
  foreach pin $ends {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set gates [$inst getName] $inst
    }
  }
  dict for {name inst} $gates {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> size]} continue
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    puts "eco: clock gate $name from $master to ${size}_ASAP7_75t_L"
  }
}

# time before
extract_for_timing 7_eco.before
read_mode_constraints
set before [eco_figures]
set ::layout_before [layout_figures]
set needs [eco_needs $before]

if {![llength $needs]} {
  set ::layout_after $::layout_before
  puts "eco: nothing needs repair, the routed layout is kept as it was"
  set after $before
} else {
  puts "eco: repair needed for [join $needs {, }]"

  # Note each cell's master and place, so that only new or changed cells move and have their nets
  # routed again.
  remove_fillers
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Repair on the extracted wires what falls short, with the margins that sign-off needs, and no more.
  global_route -start_incremental
  if {[lsearch -glob $needs "*violations"] >= 0} {
    repair_design
  }
  if {[lsearch -glob $needs "* setup *"] >= 0} {
    swap_late_gates $eco_setup_margin
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[lsearch -glob $needs "* hold *"] >= 0} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[router_options repair_timing]
  }

  # Legalize the new and resized cells around the cells that stay.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Take the wires off every net with a new, moved or resized cell, and route those nets again.
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/7_eco.congestion.rpt
  detailed_route -output_drc $reports/7_eco.drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
  if {[file size $reports/7_eco.drc.rpt] > 0} {
    error "eco: violations left after detailed route, see $reports/7_eco.drc.rpt"
  }
  filler_placement $fill_cells
  global_connect
  check_placement

  # time after
  extract_for_timing 7_eco
  read_mode_constraints
  set after [eco_figures]
  set ::layout_after [layout_figures]
}

set table [eco_table $before $after]
puts $table
set channel [open $reports/7_eco.table.rpt w]
puts $channel $table
close $channel
foreach name $scenes {
  report_checks -path_delay max -scenes $name -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/7_eco.$name.setup.rpt
  report_checks -path_delay min -scenes $name -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/7_eco.$name.hold.rpt
}

set left [eco_needs $after]
if {[llength $left]} {
  puts "eco: still short after repair: [join $left {, }]"
}
save_stage 7_eco
write_verilog $::env(STAGE_DIR)/7_eco.v
