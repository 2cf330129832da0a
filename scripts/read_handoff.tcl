# Hand-off views read by chip integration

set tag handoff_read
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set slice iotlb_slice
set top iotlb_top
puts "$tag: mode $mode, corner $corner, views in $handoff"

# read the kit and both routed timing netlists
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $handoff/$slice.v
read_verilog $handoff/$top.v
link_design $top

# find every copy of the slice
set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $slice} {
    lappend copies [get_full_name $inst]
  }
}
puts "$tag: [llength $copies] copies of $slice, [llength [get_cells -hierarchical *]] instances in all"
if {[llength $copies] != 8} {
  puts "$tag: FAIL the top holds [llength $copies] copies of $slice, not 8"
  exit 1
}

# annotate the top and each slice copy from the one extraction of its level
read_spef $handoff/$top.spef
foreach copy $copies {
  read_spef -path $copy $handoff/$slice.spef
}
read_sdc $handoff/$top.$mode.sdc
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so in
# shift mode the constant moves from the scan_en port to the scan flops' own enables.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend enables [get_full_name $flop]/SE
  }
  set_case_analysis 1 [get_pins $enables]
  puts "$tag: scan_en held at the [llength $enables] scan flops, free at the clock gates"
}

# count the drivers that no SPEF reached
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "$tag: FAIL the annotation report was not understood"
  exit 1
}
puts "$tag: $unannotated drivers without parasitics"
puts "FIGURE handoff_unannotated_drivers_${mode}_$corner $unannotated"

# report the worst paths and the slack figures
set report $::env(HANDOFF_REPORT)
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
foreach {check kind} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  if {$wns > 1e20 || $wns < -1e20} {
    puts "$tag: FAIL no $check path was timed"
    exit 1
  }
  puts [format "$tag: %-5s %s %s WNS %8.1f ps  TNS %10.1f ps" $check $mode $corner $wns $tns]
  puts [format "FIGURE handoff_%s_wns_ps_%s_%s %.1f" $check $mode $corner $wns]
}
puts "$tag: worst paths in $report"

# Bus names stand beside their bits in a Liberty view, so only the bits are compared.
proc bit_names {names} {
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "${name}\\\[*"] < 0} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# the netlist's ports must be the pins of the top's timing model
read_liberty $handoff/${top}_$corner.lib
set port_names [bit_names [lmap port [get_ports *] {get_full_name $port}]]
set model_pins [bit_names [lmap pin [get_lib_pins ${top}_$corner/$top/*] {get_property $pin name}]]
puts "$tag: $top.v has [llength $port_names] ports, ${top}_$corner.lib [llength $model_pins] pins"
if {$port_names ne $model_pins} {
  puts "$tag: FAIL the ports of $top.v differ from the pins of ${top}_$corner.lib"
  exit 1
}
puts "$tag: PASS $mode at $corner, the set reads, links and is annotated"
