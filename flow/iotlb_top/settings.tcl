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
set side_pin_layers {M4 M6}
set translation_field_gap 2.0

# power grid
set strap_pitch 5.4
set top_strap_pitch 3.6
set bump_pitch 50.0
set bump_origin {14.0 19.0}
set bump_strap 2.0
set bump_pad 16.0

# placement
set place_density 0.60
set spine_ends {east {u_ptw_if} west {u_apb_reset u_apb}}
set spine_end_length 100.0

# drop estimate, in watts for one slice
set slice_power 0.035
