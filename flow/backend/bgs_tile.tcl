# Clock tree and routing settings of the tile

# 10 ps of hold margin allows for the boundary paths that flat timing sees
# worse than the partition alone.
set clock_layers M4-M5
set macro_clock_levels 2
set clock_tree_options -no_insertion_delay
# The tile's three gated trees are as deep as the free one below their
# gates, so the gates hang four levels up the builder's tree.
set gate_clock_levels 4
set cts_setup_margin 10
set hold_margin 10
set route_setup_margin 5
set route_hold_margin 5
set route_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.1}
set route_end_iteration 10
