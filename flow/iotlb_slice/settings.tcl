# iotlb_slice layout settings

# every stage
set design iotlb_slice
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICGx*}
set signal_layers M2-M6
set clock_layers M4-M6

# floorplan
set utilization 0.53
set aspect_ratio 1.6
set die_margin 2.16
set macro_master fakeram_256x64
set macro_channel 6.0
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
