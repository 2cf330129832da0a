# Worst paths of one level, mode and corner

set tag worst_paths
# read sign-off's layout, the corner's views and its extraction
source [file join [file dirname [info script]] read_level.tcl]

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so in shift
# mode every gated register would go untimed, and the port budgets would count from the mean
# arrival of the few registers left. The constant therefore goes on the scan flops' own enables,
# which leaves the clock gates' test enables free, before the constraints are read without their
# own case on scan_en.
set sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_MODE)] && $::env(REPORT_MODE) eq "shift"} {
  set enables {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend enables [get_full_name $flop]/SE
  }
  if {![llength $enables]} {
    puts "$tag: FAIL no scan flops found for shift mode"
    exit 1
  }
  set_case_analysis 1 [get_pins $enables]
  set input [open $sdc]
  set lines [split [read $input] "\n"]
  close $input
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 1} {
    puts "$tag: FAIL expected one case on scan_en in $sdc, found $dropped"
    exit 1
  }
  set sdc $::env(REPORT_OUT).sdc
  set output [open $sdc w]
  puts $output [join $kept "\n"]
  close $output
  puts "$tag: scan_en held at the [llength $enables] scan flops, free at the clock gates"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ten ends of each kind, the worst path to each
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary \
  -digits 1 > $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary \
  -digits 1 >> $::env(REPORT_OUT)
puts "$tag: wrote $::env(REPORT_OUT)"
