# Router options that OpenROAD lacks

# Bound the skew of each tree, which the router's tree builder otherwise spends on data paths.
dict set ::router_options clock_tree_synthesis [list -max_skew $::clock_max_skew]
