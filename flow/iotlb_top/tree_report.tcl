# Clock tree report

# Clock arrival at the slice pins and at the top's own registers, and the flat estimate that
# adds each slice's internal latency from its Liberty. The late arrival stands for the slow
# corner and the early one for the fast corner.
proc report_tree {name} {
  global slice_master
  set report [open $::env(STAGE_DIR)/reports/$name.tree.rpt w]
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set registers {}
    set slices {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
      set arrival [get_property $pin $property]
      if {$arrival eq "" || $arrival > 1e20} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $slice_master} {
        lappend slices [list [get_full_name $pin] $arrival]
      } else {
        lappend registers $arrival
      }
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $report [format "%s registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" $corner \
      [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]
    foreach entry [lsort -index 0 $slices] {
      lassign $entry pin arrival
      set latency [slice_latency $corner]
      puts $report [format "%s %s: %.1f ps at the pin, registers inside %.1f to %.1f ps" $corner $pin \
        $arrival [expr {$arrival + [lindex $latency 0]}] [expr {$arrival + [lindex $latency 1]}]]
    }
  }
  close $report
  puts "tree: [exec grep -c . $::env(STAGE_DIR)/reports/$name.tree.rpt] lines in reports/$name.tree.rpt"
  foreach line [split [exec cat $::env(STAGE_DIR)/reports/$name.tree.rpt] "\n"] {
    if {[string match "*registers:*" $line]} {
      puts "tree: $line"
    }
  }
  report_clock_skew -digits 1 > $::env(STAGE_DIR)/reports/$name.skew.rpt
  report_timing_summary $name
}

# The slice's shortest and longest internal clock path, from its Liberty at the first slew index.
proc slice_latency {corner} {
  global slice_master slice_views
  set variable [expr {$corner eq "slow" ? "KIT_LIBS" : "KIT_LIBS_FAST"}]
  if {[info exists slice_views]} {
    set file [dict get $slice_views $variable]
  } else {
    set file [lsearch -inline -glob $::env($variable) */${slice_master}_*.lib]
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set latency {}
  foreach arc_type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $arc_type]
    if {![regexp $pattern $text -> value]} {
      error "cts: no $arc_type in $file"
    }
    lappend latency $value
  }
  return $latency
}
