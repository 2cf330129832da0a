# Core clock tree of the whole block

set tag check_clock_tree
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clock_name [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "clk"}]
set skew_limit 100.0
set insertion_limit 595.0
puts "$tag: mode $mode, corner $corner, clock $clock_name"
if {$::env(FLAT_TOP_SPEF) eq ""} {
  puts "$tag: FAIL the tree is measured on the routed layout, and no parasitics were given"
  exit 1
}
source [file join [file dirname [info script]] read_flat.tcl]

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so shift
# mode would leave every gated register without a clock arrival. Free scan_en for this
# measurement: the tree's wires and cells are the same in both modes.
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}

# collect the sinks: every register and SRAM clock pin of the clock
set sinks [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins]
set macros 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
    incr macros
  }
}
puts "$tag: [llength $sinks] clock pins of registers and SRAMs, $macros of them SRAMs"
if {[llength $sinks] == 0} {
  puts "$tag: FAIL no register is clocked by $clock_name"
  exit 1
}

# measure the latest rising arrival at each sink; the source latency counts from the clock port
set latest {}
set earliest {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    puts "$tag: FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest 0]
puts [format "$tag: latest  %7.1f ps at %s" {*}$latest]
puts [format "$tag: earliest %7.1f ps at %s" {*}$earliest]
puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $mode $corner $skew]
puts [format "FIGURE clock_insertion_ps_%s_%s %.1f" $mode $corner $insertion]
set failures 0
if {$skew > $skew_limit} {
  puts [format "$tag: FAIL skew %.1f ps over %.0f ps" $skew $skew_limit]
  incr failures
}
if {$insertion > $insertion_limit} {
  puts [format "$tag: FAIL insertion delay %.1f ps over %.0f ps" $insertion $insertion_limit]
  incr failures
}

# Walk the clock network from its source one pin level at a time, through buffers, inverters
# and clock gates, and stop at the clock pins of flops, latches and SRAMs.
proc clock_network {clock_name} {
  set network {}
  set frontier {}
  foreach source [get_property [get_clocks $clock_name] sources] {
    lappend frontier {*}[get_fanout -from $source -flat -pin_levels 1]
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      set name [get_full_name $pin]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      lappend network $pin
      if {![get_property $pin is_register_clock]} {
        lappend next {*}[get_fanout -from $pin -flat -pin_levels 1]
      }
    }
    set frontier $next
  }
  return $network
}

# read the slew at every pin of the clock network where the constraints limit it
set limit ""
set sdc [open $::env(FLAT_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
    regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> limit
  }
}
close $sdc
if {$limit eq ""} {
  puts "$tag: the constraints set no clock-path slew limit"
} else {
  set network [clock_network $clock_name]
  set worst {0 none}
  set over 0
  foreach pin $network {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "$tag: FAIL slew %.1f ps at %s over %s ps" $slew [get_full_name $pin] $limit]
      }
    }
  }
  puts [format "$tag: %d clock network pins, worst slew %.1f ps at %s" [llength $network] {*}$worst]
  puts [format "FIGURE clock_slew_ps_%s_%s %.1f" $mode $corner [lindex $worst 0]]
  if {$over > 0} {
    puts "$tag: FAIL $over clock network pins over the $limit ps slew limit"
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
puts "$tag: PASS $mode at $corner"
