# iotlb_top clock tree

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl

# The tree builder balances the top's registers to the longest clock path inside each slice, which
# puts them after every slice register and spends the slice's own spread on the block's skew. This
# stage reads a copy of the slice's views with both clock tree paths set to their mean, so that the
# top's registers meet the middle of the slice's registers. Only the tree builder reads these arcs.
proc mean_tree_paths {file copy} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(\w+\) \{\s*values\("([^"]*)"\);}
  foreach arc_type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [format $pattern $arc_type] $text -> rise fall]} {
      error "cts: no $arc_type in $file"
    }
    dict set tables $arc_type [list [split $rise ,] [split $fall ,]]
  }
  set means {}
  foreach shortest [dict get $tables min_clock_tree_path] longest [dict get $tables max_clock_tree_path] {
    lappend means [join [lmap low $shortest high $longest {format %.2f [expr {($low + $high) / 2}]}] ,]
  }
  foreach arc_type {min_clock_tree_path max_clock_tree_path} {
    regexp -indices [format $pattern $arc_type] $text -> rise fall
    set text [string replace $text {*}$fall [lindex $means 1]]
    set text [string replace $text {*}$rise [lindex $means 0]]
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "cts: $copy takes the mean slice latency, [lindex [split [lindex $means 0] ,] 0] ps at the first slew"
}

foreach variable {KIT_LIBS KIT_LIBS_FAST} {
  set views {}
  foreach lib $::env($variable) {
    if {[string match */${slice_master}_*.lib $lib]} {
      dict set slice_views $variable $lib
      set copy $::env(STAGE_DIR)/reports/[file tail $lib]
      mean_tree_paths $lib $copy
      set lib $copy
    }
    lappend views $lib
  }
  set ::env($variable) $views
}
read_stage $::env(STAGE_INPUT)

# Build both trees with clock wires estimated on M5. The slices' Liberty gives their internal
# latency, so the builder delays the top's own registers to meet the slices' registers.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr none {*}[router_options clock_tree_synthesis]

# Port budgets count from the tree's mean register arrival from here on.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $flow_dir/tree_report.tcl
report_tree 4_cts.before_repair

# Repair setup at both corners. Hold waits for the global routes, where the wires are known, so that
# it is padded once.
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_tree 4_cts
report_design_area
save_stage 4_cts
