# Hand-off views of the routed slice

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../kit.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]
set output $::env(STAGE_OUTPUT)

# One corner is loaded in each session, so every model takes its own corner's clock-to-output.
switch -glob -- [file tail $output] {
  *.lib {
    extract_for_timing [file rootname [file tail $output]]
    write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design $output
  }
  *.lef {
    write_abstract_lef -bloat_occupied_layers $output
  }
  *.lvs.v {
    write_verilog -include_pwr_gnd $output
  }
  *.v {
    write_verilog -remove_cells [concat $fill_cells $tap_master] $output
  }
  *.spef {
    extract_for_timing [file rootname [file tail $output]]
  }
  *.sdc {
    # Read the constraints again on the extracted wires, so that the port budgets name the
    # reference register that sign-off picks at the slow corner.
    extract_for_timing [file rootname [file tail $output]]
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 3 $output
  }
}
puts "views: $output written"
