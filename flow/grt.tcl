# Global routing and the repair on its parasitics
source $::env(FLOW_ROOT)/flow/level.tcl
source $root/flow/checks.tcl

read_db $out/5_1_cts.odb
read_level_timing_views
set_flow_derates
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Metal 2 carries the cell pins' access, so it gets the largest reduction.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $out/5_2_congestion.rpt $out/5_2_congestion_after.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/5_2_congestion.rpt

# The router writes no marker file when nothing overflows, and the channel
# check then needs an empty one.
if {![file exists $out/5_2_congestion.rpt]} {
  set channel [open $out/5_2_congestion.rpt w]
  puts $channel "# global route finished with no congested gcell"
  close $channel
}

# repair on global-route parasitics
# Repair on global-route parasitics reroutes each changed net, and that
# incremental router stopped with a heap underflow (GRT-0183) in the unit.
# So repair works on placement estimates, and the repaired placement is
# routed again from the start. The timing before repair is recorded.
estimate_parasitics -global_routing
set routed_setup [sta::worst_slack -corner ss -max]
set routed_hold [sta::worst_slack -corner ff -min]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/5_2_congestion_after.rpt
if {![file exists $out/5_2_congestion_after.rpt]} {
  set channel [open $out/5_2_congestion_after.rpt w]
  puts $channel "# global route finished with no congested gcell"
  close $channel
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# report
proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
set report [open $out/5_2_grt.rpt w]
puts $report "before repair      setup [ns $routed_setup] ns (ss), hold [ns $routed_hold] ns (ff)"
puts $report "setup WNS ss       [ns [sta::worst_slack -corner ss -max]] ns"
puts $report "setup TNS ss       [ns [sta::total_negative_slack -corner ss -max]] ns"
puts $report "hold WNS ss        [ns [sta::worst_slack -corner ss -min]] ns"
puts $report "hold WNS ff        [ns [sta::worst_slack -corner ff -min]] ns"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/5_2_grt.rpt]
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out/5_2_grt_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  > $out/5_2_grt_hold_paths.rpt

write_db $out/5_2_grt.odb
