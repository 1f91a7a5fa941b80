# Urchin-BGS splat-and-slice unit scan ports, read after bgs_splat_slice.sdc

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set core [at_mean_arrival core_clk]
set scan_budget [expr {[get_property [get_clocks core_clk] period] / 2}]

# Chains, half the period outside
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable
# scan_en gets no input delay in any mode. The tester switches it at least
# one shift period ahead of the next capture edge, the flow bounds its tree
# by the fanout limit, and the final report gives its worst arrival.
