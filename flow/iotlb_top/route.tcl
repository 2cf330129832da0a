# iotlb_top detailed route

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]
set reports $::env(STAGE_DIR)/reports

# Route globally again from the saved placement, as the stage before left it.
set_global_routing_layer_adjustment $adjusted_layers $routing_adjustment
global_route -congestion_report_file $reports/6_route.congestion.rpt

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
source $flow_dir/tree_report.tcl
report_tree 6_route
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $reports/6_route.paths.rpt
report_design_area
