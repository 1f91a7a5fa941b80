# Urchin-BGS top-level scan ports, read after urchin_bgs.sdc

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set core_scan_budget [expr {[get_property [get_clocks core_clk] period] / 2}]
set fabric_scan_budget [expr {[get_property [get_clocks fabric_clk] period] / 2}]

# Core chains: the partitions on bits 0 to 9 and the top's own on bit 10
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Fabric chain on bit 11
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]

# Scan enable
# scan_en gets no input delay in any mode. The tester switches it at least
# one shift period ahead of the next capture edge, the flow bounds its tree
# by the fanout limit, and the final report gives its worst arrival.
