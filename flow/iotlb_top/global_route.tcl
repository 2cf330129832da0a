# iotlb_top global route

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl

# Port budgets count from the tree's mean register arrival.
set ::clock_tree_built 1
read_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/reports

# global route
set_global_routing_layer_adjustment $adjusted_layers $routing_adjustment
global_route -verbose -congestion_report_file $reports/5_global_route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 5_global_route.first

# Repair on global-route parasitics, then route the changed nets again. Limits are repaired only
# where the timer finds one broken, with the cases of the scan ports lifted, because the router's
# repair also buffers nets over the slices against coupling, which no limit of the block asks for.
unset_case_analysis [get_ports {scan_en scan_mode}]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "global route: $limit_violations pins over their slew, load or fanout limits"
if {$limit_violations > 0} {
  repair_design -slew_margin 20
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Give every port that still meets a gate, a flop or a slice pin directly a buffer of its own, held
# by dont_touch. Repair leaves short nets alone, such as apb_presetn and the scan pins of the two
# west slices.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "global route: $port_buffers ports buffered"

repair_timing -setup -hold -hold_margin $hold_margin {*}[router_options repair_timing]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/5_global_route.incremental.rpt
estimate_parasitics -global_routing
report_timing_summary 5_global_route
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $reports/5_global_route.paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $reports/5_global_route.hold.rpt
report_design_area

# The kit's technology LEF has no antenna rules, so this check stands for the repair and
# must find nothing.
if {[check_antennas -report_file $reports/5_global_route.antenna.rpt]} {
  error "global route: antenna violations"
}

save_stage 5_global_route
