# iotlb_slice routing

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl

# Port budgets count from the tree's mean register arrival.
set ::clock_tree_built 1
read_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/reports

# global route
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
global_route -verbose -congestion_report_file $reports/6_route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 6_route.global_route

# Free scan_en for the repair, so that the chains' shift paths get hold repair too. Sign-off
# holds it in each mode.
unset_case_analysis [get_ports scan_en]

# repair on global-route parasitics
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}[router_options repair_timing]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/6_route.incremental.rpt
estimate_parasitics -global_routing
report_timing_summary 6_route.repaired

# The kit's technology LEF has no antenna rules, so this check stands for the repair and
# must find nothing.
if {[check_antennas -report_file $reports/6_route.antenna.rpt]} {
  error "route: antenna violations after global route"
}

# detailed route; the report lists the violations left at its end
detailed_route -output_drc $reports/6_route.drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
if {[file size $reports/6_route.drc.rpt] > 0} {
  error "route: violations left after detailed route, see $reports/6_route.drc.rpt"
}

# Fill the rows with filler cells alone, since decap cells added after routing can break
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

save_stage 6_route
write_verilog $::env(STAGE_DIR)/6_route.v

# time on extracted parasitics
extract_for_timing 6_route
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
report_timing_summary 6_route
report_design_area
