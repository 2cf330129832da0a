# iotlb_slice scan shift constraints, 1 GHz grade
# Times in ps, loads in fF.

# core clock, 100 MHz shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable is held high through the shift.
set_case_analysis 1 [get_ports scan_en]

# drive and load at the spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets derived from the top's spine timing at 1 GHz: the top's part of each path at SS, as
# measured on its routed layout, plus 5%, rounded up to 10 ps.

# request valid from the spine's grant logic, into the root clock gate
set_input_delay {*}$outside -max 560 [get_ports req_valid]
set_input_delay {*}$outside -min 20 [get_ports req_valid]

# request data from the grant logic and its five-way mux
set_input_delay {*}$outside -max 820 [get_ports {req_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {req_data[*]}]

# levels and pulses from spine registers
set spine_levels [get_ports {rst_n rsp_credit walk_credit fill_valid clear_req range_req flush_mask[*]}]
set_input_delay {*}$outside -max 380 $spine_levels
set_input_delay {*}$outside -min 20 $spine_levels

# fill and range words from spine registers
set spine_words [get_ports {fill_data[*] range_ctx[*] range_vpn[*] range_size[*]}]
set_input_delay {*}$outside -max 700 $spine_words
set_input_delay {*}$outside -min 20 $spine_words

# responses to the landing buffers at the spine's centre
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 740 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# every other output to spine registers
set spine_outputs [delete_from_list [all_outputs] [get_ports {rsp_valid rsp_data[*] scan_out[*]}]]
set_output_delay {*}$outside -max 580 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan chains from and to the west edge
set_input_delay {*}$outside -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
