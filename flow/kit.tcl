# Kit views and stage databases

set kit_dir [file dirname [info script]]

proc read_kit {} {
  foreach lef $::env(KIT_LEFS) {
    read_lef $lef
  }
  read_kit_libraries
}

# A stage that repairs hold gets the fast corner's views too, in KIT_LIBS_FAST.
proc read_kit_libraries {} {
  if {![info exists ::env(KIT_LIBS_FAST)] || $::env(KIT_LIBS_FAST) eq ""} {
    foreach lib $::env(KIT_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::env(KIT_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(KIT_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

# Read the constraints, counting every name in them that matches nothing.
set unmatched_constraints {}
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::counted_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::counted_QUERY {*}$args]]
      if {![llength $found] && "-of_objects" ni $args} {
        lappend ::unmatched_constraints "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $file
  foreach query $queries {
    rename $query {}
    rename ::counted_$query $query
  }
}

# Load the previous stage's database with the corner's timing.
proc read_stage {database} {
  read_db $database
  read_kit_libraries
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Extract the routed wires with the open extractor, which reads them as sign-off does, and hand
# them to the timer. The router's own extraction gave 8.7% more capacitance on the slice and read
# the top's hold 2.8 ps better than sign-off.
proc extract_for_timing {name} {
  set ::env(EXTRACT_DEF) $::env(STAGE_DIR)/$name.extract.def
  set ::env(EXTRACT_SPEF) $::env(STAGE_DIR)/$name.spef
  write_def $::env(EXTRACT_DEF)
  exec {*}$::env(EXTRACTOR) $::kit_dir/extract.tcl >& $::env(STAGE_DIR)/$name.extract.log
  read_spef $::env(EXTRACT_SPEF)
  file delete $::env(EXTRACT_DEF)
}

# Options of the router's own, where OpenROAD has no form of them, come from the hook file that
# LAYOUT_HOOKS names. Without it every command runs with its OpenROAD options alone.
set router_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc router_options {command} {
  if {[dict exists $::router_options $command]} {
    return [dict get $::router_options $command]
  }
  return {}
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}

proc report_timing_summary {name} {
  set report $::env(STAGE_DIR)/reports/$name.timing.rpt
  file mkdir [file dirname $report]
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
  puts [format "timing: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
