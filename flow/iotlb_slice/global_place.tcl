# iotlb_slice global placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
read_stage $::env(STAGE_INPUT)

global_placement -timing_driven -density $place_density
source $flow_dir/stitch.tcl

estimate_parasitics -placement
report_timing_summary 3_global_place
source $flow_dir/checks.tcl

save_stage 3_global_place
write_verilog $::env(STAGE_DIR)/3_global_place.v
