# iotlb_top placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
read_stage $::env(STAGE_INPUT)

# Hold the APB side at the west end of the spine, since timing-driven placement alone draws it
# towards the centre. The walker interface is left free: held in the last 100 um of the east end,
# its walk buffers piled up against the region's edge and global routing overflowed there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice_height [[[ord::get_db] findMaster $slice_master] getHeight]
set end_length [expr {round($spine_end_length * $units)}]
foreach {side prefixes} $spine_ends {
  set region [odb::dbRegion_create $block $side]
  set left [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $end_length}]
  odb::dbBox_create $region $left [expr {[$die yMin] + $slice_height}] [expr {$left + $end_length}] \
    [expr {[$die yMax] - $slice_height}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $side]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "place: $members cells held at the $side end of the spine"
}

# global placement, then chains by location
global_placement -timing_driven -density $place_density
source $flow_dir/stitch.tcl
estimate_parasitics -placement
report_timing_summary 3_global_place

# scan_mode is held by case analysis in both modes, so its port buffer is placed by hand
insert_buffer -buffer_cell $port_buffer -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Repair slew, load and fanout, then legalize. Case analysis is lifted for it, so that scan_en gets
# a buffer tree of its own and the long scan_mode wire to the reset bypasses gets repeaters, since
# the timer gives a net held constant no slew to repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# setup repair before the tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

# timing at the slow corner, with the slices by their own view
estimate_parasitics -placement
report_timing_summary 3_place
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $::env(STAGE_DIR)/reports/3_place.paths.rpt
report_design_area

# congestion in the spine
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/reports/3_place.congestion.rpt
source $flow_dir/spine.tcl
estimate_parasitics -global_routing
report_timing_summary 3_place_routed
report_checks -path_delay max -path_group clk -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(STAGE_DIR)/reports/3_place_routed.paths.rpt
report_checks -path_delay max -path_group clk -group_path_count 200 -endpoint_path_count 1 -format end \
  -digits 1 > $::env(STAGE_DIR)/reports/3_place_routed.ends.rpt

save_stage 3_place
write_verilog $::env(STAGE_DIR)/3_place.v
source $flow_dir/drop.tcl
