# iotlb_top functional constraints, 1 GHz grade
# Times in ps, loads in fF.

# core clock, 1 GHz
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, 100 MHz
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

# Scan is idle in functional operation, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load at the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# translation ports
set translation_inputs [get_ports {tr*_req_valid tr*_req_data[*] tr*_rsp_ready}]
set_input_delay {*}$core -max 555 $translation_inputs
set_input_delay {*}$core -min 0 $translation_inputs
set translation_outputs [get_ports {tr*_req_ready tr*_rsp_valid tr*_rsp_data[*]}]
set_output_delay {*}$core -max 555 $translation_outputs
set_output_delay {*}$core -min 0 $translation_outputs

# page-table walker link
set walker_inputs [get_ports {ptw_link_ack ptw_req_credit ptw_fill_valid ptw_fill_data[*]}]
set_input_delay {*}$core -max 445 $walker_inputs
set_input_delay {*}$core -min 0 $walker_inputs
set walker_outputs [get_ports {ptw_link_req ptw_req_valid ptw_req_data[*]}]
set_output_delay {*}$core -max 445 $walker_outputs
set_output_delay {*}$core -min 0 $walker_outputs

# invalidation link
set invalidation_inputs [get_ports {inv_req_valid inv_req_data[*]}]
set_input_delay {*}$core -max 445 $invalidation_inputs
set_input_delay {*}$core -min 0 $invalidation_inputs
set invalidation_outputs [get_ports {inv_req_ready inv_cpl_valid}]
set_output_delay {*}$core -max 445 $invalidation_outputs
set_output_delay {*}$core -min 0 $invalidation_outputs

# Scan pins, idle in this mode. Chain 19 holds the APB domain's flops, so its pins are timed with APB.
set apb_chain [get_ports {scan_in[19] scan_out[19]}]
set scan_inputs [delete_from_list [get_ports {scan_mode scan_en scan_in[*]}] $apb_chain]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [delete_from_list [get_ports {scan_out[*]}] $apb_chain]
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# The chains move only in shift mode, which times their setup. Here scan_en is held low, so nothing
# on scan_in is captured at speed and scan_out carries no data. Hold from scan_in stays, because the
# layout repairs hold in this mode alone, and the shift mode needs the same padding.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# APB, with the scan pins of the APB chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# The core and APB clocks are asynchronous and meet only at the request and acknowledge synchronizers
# and at the words that these qualify. Bound each crossing to one core period so that a held word has
# settled before its synchronized level is seen, and drop hold, which means nothing between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# core to APB, bounded to one core period and without hold in the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# Both resets assert asynchronously and are released by their own synchronizers. Bound the assertion
# to one core period, which also covers the ready outputs that the core reset forces low, and drop the
# removal check, because the synchronizer and not the pin sets the release edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
