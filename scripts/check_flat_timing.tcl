# Flat timing across the hierarchy

set tag check_flat_timing
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {$::env(FLAT_TOP_SPEF) eq "" || $::env(FLAT_SLICE_SPEF) eq ""}]
puts "$tag: mode $mode, corner $corner[expr {$estimate ? ", ESTIMATE without parasitics and with ideal clocks" : ""}]"
source [file join [file dirname [info script]] read_flat.tcl]

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so in
# shift mode every gated register would go untimed. Move the constant from the scan_en port to
# the scan flops' own enables, which leaves the clock gates' test enables free.
if {$mode eq "shift" && [llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend enables [get_full_name $flop]/SE
  }
  set_case_analysis 1 [get_pins $enables]
  puts "$tag: scan_en held at the [llength $enables] scan flops, free at the clock gates"
}

# report the worst paths and the slack figures
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
set failures 0
foreach {check kind} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  if {$wns > 1e20 || $wns < -1e20} {
    puts "$tag: FAIL no $check path was timed"
    exit 1
  }
  set judged [expr {$check eq "hold" || $corner eq "SS"}]
  set verdict [expr {!$judged ? "reported" : ($wns < 0 ? "FAIL" : "pass")}]
  puts [format "$tag: %-8s %s %s WNS %8.1f ps  TNS %10.1f ps  %s" $check $mode $corner $wns $tns $verdict]
  puts [format "FIGURE flat_%s_wns_ps_%s_%s %.1f" $check $mode $corner $wns]
  puts [format "FIGURE flat_%s_tns_ps_%s_%s %.1f" $check $mode $corner $tns]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
puts "$tag: worst paths in $report"

if {$failures > 0} {
  puts "$tag: FAIL negative slack in $mode at $corner"
  exit 1
}
puts "$tag: PASS $mode at $corner[expr {$estimate ? " (estimate)" : ""}]"
