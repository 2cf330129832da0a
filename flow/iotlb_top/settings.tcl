# iotlb_top layout settings

# every stage
set design iotlb_top
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICGx*}
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
set slice_master iotlb_slice
set slice_channel 10.0
set slice_halo 1.08
set spine_height 56.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set edge_pin_layer M7
set edge_pin_tracks 3
set edge_pin_clearance 0.3
set side_pin_layers {M4 M6}
set translation_field_gap 2.0

# power grid
set strap_pitch 5.4
set top_strap_pitch 3.6
set bump_pitch 50.0
set bump_origin {14.0 19.0}
set bump_strap 2.0
set upper_strap_pitch 10.0
set bump_pad 16.0

# scan
set scan_chain_limit 400
set core_scan_chains 19
set scan_column_width 5.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set spine_ends {west {u_apb_reset u_apb}}
set spine_end_length 100.0

# drop estimate, in watts for one slice
set slice_power 0.035

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10

# routing
set bottom_routing_layer M2
set top_routing_layer M7
set adjusted_layers M2-M6
set routing_adjustment 0.05
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Change on the routed layout. Setup keeps 25 ps in hand, because sign-off read the port paths into
# the response credits 25 ps worse than the router's own extraction. Hold keeps 10 ps in hand:
# at 16953ed the flat timing of the whole block read the top's input-port ends at +0.9 ps, 5 ps
# under sign-off's figure for the top.
set eco_setup_margin 25
set eco_hold_margin 10
