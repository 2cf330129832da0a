# Hand-off views for the top level

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]
extract_for_timing [file rootname [file tail $::env(STAGE_OUTPUT)]]

# One corner is loaded in each session, so every model takes its own corner's clock-to-output.
set output $::env(STAGE_OUTPUT)
switch -- [file extension $output] {
  .lib {
    write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design $output
  }
  .lef {
    write_abstract_lef -bloat_occupied_layers $output
  }
}
