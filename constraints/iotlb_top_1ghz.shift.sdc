# iotlb_top scan shift constraints, 1 GHz grade
# Times in ps, loads in fF.

# core clock, 100 MHz shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, 100 MHz shift
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, and the slice's view is timed on it, so both take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */iotlb_slice]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */iotlb_slice]

# Scan enable is held high through the shift, and scan mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive through the shift, so neither releases a register here.
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

# drive and load at the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# APB pins and the APB chain's scan pins against their own clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# every other pin against the core clock
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk apb_pclk rst_n apb_presetn}] $apb_inputs]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# The core and APB clocks are asynchronous and meet only at the request and acknowledge synchronizers
# and at the words that these qualify. Bound each crossing to one core period and drop hold, as in
# functional mode, so that the shift clocks may run at any phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# core to APB, bounded to one core period and without hold in the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
