# Clock tree and routing settings of the unit

# 10 ps of hold margin allows for the boundary paths that flat timing sees
# worse than the partition alone. The unit missed hold by 3 ps at sign-off
# with 5 ps kept after routing, so the routed repair keeps 10 as well.
set clock_layers M4-M5
set macro_clock_levels 2
set clock_tree_options -no_insertion_delay
set gate_clock_levels 2
set cts_setup_margin 10
set hold_margin 10
set route_setup_margin 5
set route_hold_margin 10
set route_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.1}
# Ten router passes left the last markers at the macro pins in place.
set route_end_iteration 30
set clock_balance_rounds 4
