# Standard-cell power in the full-load and idle windows

set tag check_idle_power
set limit 15.0
set coverage_limit 90.0

# read the typical corner, both levels' netlists and the functional constraints
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist [list $::env(POWER_SLICE_NETLIST) $::env(POWER_TOP_NETLIST)] {
  if {$netlist ne ""} {
    read_verilog $netlist
  }
}
link_design [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : "iotlb_top"}]
read_sdc $::env(POWER_SDC)
if {$::env(POWER_TOP_SPEF) ne ""} {
  puts "$tag: reading $::env(POWER_TOP_SPEF) and $::env(POWER_SLICE_SPEF) for every slice copy"
  read_spef $::env(POWER_TOP_SPEF)
  foreach copy [get_cells -filter "ref_name == iotlb_slice" *] {
    read_spef -path [get_full_name $copy] $::env(POWER_SLICE_SPEF)
  }
  set_propagated_clock [all_clocks]
} else {
  puts "$tag: ESTIMATE without parasitics"
}
set macros {}
if {$::env(POWER_MACRO) ne ""} {
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $::env(POWER_MACRO)"]
}
puts "$tag: [llength $macros] $::env(POWER_MACRO) macros left out"
if {$::env(POWER_MACRO) ne "" && [llength $macros] == 0} {
  puts "$tag: FAIL no macro instance found, so the netlist is not the whole block"
  exit 1
}

# set the activity of every pin on a net from its toggle rate per ps and its share of time high
set period [get_property [get_clocks clk] period]
proc annotate {name rate duty} {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    incr ::missed
    return
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity [expr {$rate * $::period}] -duty $duty -clock [get_clocks clk]
    incr ::annotated
  }
}

# Take standard-cell power as the design's total less the macro group, which holds the SRAMs.
# The timer propagates activity through the whole block for each figure, which takes minutes.
proc cell_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  return [expr {[lindex $groups 3] - [lindex $groups 19]}]
}

set nets [llength [get_nets -hierarchical *]]
set power {}
foreach window {full idle} {
  set annotated 0
  set missed 0
  puts "$tag: setting the $window window's activity"
  source $::env(POWER_ACTIVITY_[string toupper $window])
  set coverage [expr {100.0 * $annotated / $nets}]
  puts [format "$tag: %s window: %d of %d nets annotated (%.1f%%), %d records matched no net" \
    $window $annotated $nets $coverage $missed]
  if {$coverage < $coverage_limit} {
    puts [format "$tag: FAIL the %s window's activity covers %.1f%% of the nets, under %.0f%%" $window $coverage $coverage_limit]
    exit 1
  }
  dict set power $window [cell_power]
  puts [format "$tag: %-4s standard-cell power %.3f mW" $window [expr {1e3 * [dict get $power $window]}]]
  puts [format "FIGURE %s_cell_power_mw %.3f" $window [expr {1e3 * [dict get $power $window]}]]
}
if {[dict get $power full] <= 0} {
  puts "$tag: FAIL no power at full load"
  exit 1
}

set ratio [expr {100.0 * [dict get $power idle] / [dict get $power full]}]
puts [format "FIGURE idle_power_pct %.1f" $ratio]
if {$ratio > $limit} {
  puts [format "$tag: FAIL idle power is %.1f%% of full load, over %.0f%%" $ratio $limit]
  exit 1
}
puts [format "$tag: PASS idle power is %.1f%% of full load" $ratio]
