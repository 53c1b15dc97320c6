# Partition settings

# Floorplan
set utilization 0.62
set aspect_ratio 2.0
set core_margin 1.35
set tree_channel_min 10.0
set output_channel_min 10.0
set back_gap 1.08
set tap_distance 25

# Placement
set place_density 0.70

# Clock tree
set clock_max_skew 40
set clock_max_slew 45

# Repair after the tree
set setup_margin 10
set hold_margin 10

