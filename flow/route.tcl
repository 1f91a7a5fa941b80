# Detailed routing
source $::env(FLOW_ROOT)/flow/level.tcl
source $root/flow/checks.tcl

read_db $out/5_2_grt.odb
set block [ord::get_db_block]
set start_time [clock seconds]

set_routing_layers -signal $signal_layers -clock $clock_layers
# The router's stubborn-tile passes took 7 to 9 minutes each in the unit and
# left the same markers, so the passes stop early and the markers are read.
detailed_route -output_drc $out/5_3_route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $route_end_iteration

check_level_supplies

set violations 0
if {[file exists $out/5_3_route_drc.rpt]} {
  set channel [open $out/5_3_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set report [open $out/5_3_route.rpt w]
puts $report "router violations  $violations"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/5_3_route.rpt]

write_db $out/5_3_route.odb
