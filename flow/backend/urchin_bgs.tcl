# Clock tree and routing settings of the top

set clock_layers M4-M7
set clock_tree_options -no_insertion_delay
# The top's gates each clock one FIFO entry or a small register group, so
# they stay where the builder put them. Moved two levels up, the east FIFO's
# ten gates loaded one branch net and clocked the whole east edge 150 ps
# after the sequencer.
set gate_clock_levels 0
# The partitions' clock pins come off the builder's tree and get a trunk
# of their own, balanced to each partition's latency.
set clock_macro_masters $partitions
set partition_clock_script flow/backend/partition_clock.tcl
set macro_clock_levels 0
set cts_setup_margin 10
# Hold at the tree and global-route stages keeps 2 ps on the placement
# estimates, and the routed repair keeps route_hold_margin on the
# extraction. With 10 ps here, the tree stage put four hold buffers (90 ps
# at SS) between slice_in_valid and the east edge's pixel counter; routed
# and extracted, those paths missed setup by 52 ps with 44 ps of hold slack
# at FF, and no later repair takes a hold buffer off a port's net.
set hold_margin 2
set route_setup_margin 5
# Flat timing saw the scan inputs into the partitions 4 ps short of hold
# in shift, which the top alone passed with 5 ps in hand.
set route_hold_margin 10
set route_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.1 M6 0.05 M7 0.05}

# Channels between the tiles, for the global-route overflow check
set partition_channels {
  {tile01 {bgs_tile 0} {bgs_tile 1}}
  {tile12 {bgs_tile 1} {bgs_tile 2}}
  {tile23 {bgs_tile 2} {bgs_tile 3}}
}
set route_end_iteration 10
set clock_balance_rounds 5
