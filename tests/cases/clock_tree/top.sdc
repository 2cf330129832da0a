# Core clock with a clock-path slew limit
create_clock -name clk -period 1111 [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
