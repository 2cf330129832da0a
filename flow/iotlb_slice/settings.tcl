# iotlb_slice layout settings

# every stage
set design iotlb_slice
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICGx*}
set signal_layers M2-M6
set clock_layers M4-M6

# floorplan
set utilization 0.53
# The clock tree, hold buffers and repair added 7% to the synthesized cell area in the first
# routed run, and the utilization target holds for the finished layout.
set cell_growth 1.07
# width to height of the die
set aspect_ratio 1.6
set die_margin 2.16
set macro_master fakeram_256x64
set macro_channel 6.0
set macro_gap 0.054
set max_pairs_in_row 4
set macro_halo 1.0
# The south edge runs along M4 and M6, so its pins sit on M5, the vertical layer between them.
set pin_layer M5
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_pitch 0.54
set strap_pitch 5.4

# scan
set scan_chain_limit 400

# placement
set place_density 0.60

# clock tree
set macro_clock_pin clk
set clock_wire_layer M5
set root_gate_master ICGx4_ASAP7_75t_R
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10
set macro_branch_tries 16

# routing
set bottom_routing_layer M2
set top_routing_layer M6
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Change on the routed layout, margins over what sign-off reads. A slice's hold reads up to 6 ps
# worse in the flat timing of the whole block than alone, so hold keeps 10 ps in hand.
set eco_setup_margin 10
set eco_hold_margin 10
