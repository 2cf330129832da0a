# iotlb_slice functional constraints, 1 GHz grade
# Times in ps, loads in fF.

# core clock, 1 GHz
create_clock -name clk -period 1000 [get_ports clk]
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

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# drive and load at the spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request from the spine's grant logic
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 20 $request_inputs

# inputs from spine registers
set spine_inputs [get_ports {rst_n rsp_credit walk_credit fill_valid fill_data[*] clear_req range_req range_ctx[*] range_vpn[*] range_size[*] flush_mask[*] scan_in[*]}]
set_input_delay {*}$outside -max 200 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs

# outputs to spine registers
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
