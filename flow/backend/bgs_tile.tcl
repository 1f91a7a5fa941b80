# Clock tree and routing settings of the tile

# 10 ps of hold margin allows for the boundary paths that flat timing sees
# worse than the partition alone. The unit missed hold by 3 ps at sign-off
# with 5 ps kept after routing, so the routed repair keeps 10 as well.
set clock_layers M4-M5
set macro_clock_levels 2
set clock_tree_options -no_insertion_delay
# The tile's three gated trees are as deep as the free one below their
# gates, so the gates hang four levels up the builder's tree.
set gate_clock_levels 4
set cts_setup_margin 10
set hold_margin 10
set route_setup_margin 5
set route_hold_margin 10
set route_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.1}
# Ten router passes left the last markers at the macro pins in place.
set route_end_iteration 30
set clock_balance_rounds 4
