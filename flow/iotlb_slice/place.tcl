# iotlb_slice detailed placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
read_stage $::env(STAGE_INPUT)
estimate_parasitics -placement

# buffer every port; scan_en is under case analysis, so it gets its buffer by hand
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_enable_buffer -net_name scan_enable

# Repair slew, load and fanout. Case analysis is lifted for it, so that scan_en gets a buffer tree
# of its own, since the timer gives a net held constant no slew to repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary 4_place
report_design_area
save_stage 4_place
write_verilog $::env(STAGE_DIR)/4_place.v

# Time once more on global routes, which see detours that placement parasitics miss. The routes are not saved.
global_route -verbose -congestion_report_file $::env(STAGE_DIR)/reports/4_place.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 4_place.global_route
