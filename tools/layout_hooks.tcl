# Router options that OpenROAD lacks

# Bound the skew of each tree, which the router's tree builder otherwise spends on data paths.
dict set ::router_options clock_tree_synthesis [list -max_skew $::clock_max_skew]

# Pad only the ends that miss the hold margin. Without this the router also pads ends that meet it
# narrowly, against coupling and variation that the margin already covers.
dict set ::router_options repair_timing [list -hold_missed_only]
