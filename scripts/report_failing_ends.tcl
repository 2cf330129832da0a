# Failing setup ends by cause

set tag failing_ends

# clock arrival at a register's clock pin, or nothing for a cell without one
proc clock_arrival {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# Classify one failing path from its slack and its pins with their arrivals. The rules are taken
# in order, so a port path counts as a port budget miss whatever else it has.
proc classify {slack points} {
  set start_pin [lindex $points 0]
  set end_pin [lindex $points end-1]
  if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
    return [list port_budget 0 0 0]
  }
  set start_cell [get_cells -of_objects $start_pin]
  if {[string match "fakeram*" [get_property $start_cell ref_name]]} {
    return [list sram_access 0 0 0]
  }

  # wire delay is the time spent reaching each input pin
  set wire 0.0
  set previous ""
  foreach {pin arrival} $points {
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  set data [expr {[lindex $points end] - [lindex $points 1]}]
  set share [expr {$data > 0 ? $wire / $data : 0}]

  # clock arrivals at the launching and capturing registers
  set launch [clock_arrival $start_cell]
  set capture [clock_arrival [get_cells -of_objects $end_pin]]
  set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : 0.0}]

  if {$skew < -20 && $slack - $skew >= 0} {
    return [list clock_tree $skew $wire $data]
  }
  if {$share >= 0.4} {
    return [list spine_wire $skew $wire $data]
  }
  return [list logic_depth $skew $wire $data]
}

# Every failing setup end, classified. The paths are read out in full before any clock pin is
# asked for its arrival, since that query can renew the timer's paths.
proc report_failing_ends {tag out limit} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $limit \
      -endpoint_path_count 1 -sort_by_slack] {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [get_property $point pin] [get_property $point arrival]
    }
    lappend paths [list [get_property $path_end slack] $points]
  }
  set total [llength $paths]
  if {$total >= $limit} {
    puts "$tag: FAIL $limit or more failing ends, raise the limit"
    exit 1
  }

  set counts {}
  set report [open $out w]
  puts $report [format "%-11s %8s %8s %8s %8s  %s -> %s" cause slack skew wire data start end]
  foreach path $paths {
    lassign $path slack points
    lassign [classify $slack $points] cause skew wire data
    dict incr counts $cause
    puts $report [format "%-11s %8.1f %8.1f %8.1f %8.1f  %s -> %s" $cause $slack $skew $wire $data \
      [get_full_name [lindex $points 0]] [get_full_name [lindex $points end-1]]]
  }
  close $report
  puts "$tag: $total failing ends"
  foreach cause {port_budget spine_wire logic_depth clock_tree sram_access} {
    set count [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}]
    puts [format "$tag: %-11s %5d" $cause $count]
  }
  puts "$tag: wrote $out"
}

# one level from its routed database, or the whole block flat
if {[info exists ::env(FLAT_SDC)]} {
  source [file join [file dirname [info script]] read_flat.tcl]
} else {
  source [file join [file dirname [info script]] read_level.tcl]
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
}
report_worst_slack -max
report_failing_ends $tag $::env(REPORT_OUT) 20000
