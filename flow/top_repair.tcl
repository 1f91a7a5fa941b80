# Timing repair of the routed top, with extracted parasitics
#
# The partitions' routed repair (repair.tcl) legalizes with every cell free,
# and on a pin without an access point it unroutes every net of that pin's
# cell. In the top's diagnostic run the second took the east FIFO's gated
# clock nets, and the router left 183 markers that its last seven passes
# did not change (118 metal spacing, 51 cut spacing, 14 shorts; 92 against
# a supply rail, 62 in one 50 um square at the east edge). Here, as in the
# fix stage, only new and resized cells move and only their nets are
# routed again, and a pin without an access point costs only its own net,
# so the clock tree stays as it was routed and extracted.
source $::env(FLOW_ROOT)/flow/level.tcl
source $root/flow/checks.tcl
source $root/flow/reroute.tcl

read_db $out/5_3_route.odb
read_level_timing_views
set_flow_derates
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use
set_flow_parasitics

set block [ord::get_db_block]
set start_time [clock seconds]

# Detailed route after the edit. The router can stop on a pin without an
# access point (DRT-1231) next to new cells, on a net that the edit never
# touched; in the diagnostic run these were scan inputs of the east FIFO's
# registers. route_after_edit (reroute.tcl) then unroutes every net of that
# cell, its clock net too, and that took the FIFO's gated clock nets with
# it. Here only the net on the named pin loses its wires, and a clock pin
# stops the stage instead.
proc route_top_edit {block log_file drc_report end_iteration} {
  set attempts 0
  set seen {}
  while {[catch {
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration
  } message]} {
    set pin_name ""
    if {[file exists $log_file]} {
      set channel [open $log_file]
      foreach line [split [read $channel] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $channel
    }
    if {[incr attempts] > 8 || $pin_name eq "" || $pin_name in $seen} {
      error "detailed route: $message"
    }
    lappend seen $pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route: $message, and no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route: $message, and no net on $pin_name"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "detailed route: $message, on the clock net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "detailed route: $pin_name had no access point; its net [$net getName] is routed again"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return $violations
}

foreach corner {ss ff} {
  read_spef -corner $corner $out/5_3_route.spef
}

proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
set before_setup [sta::worst_slack -corner ss -max]
set before_hold [sta::worst_slack -corner ff -min]

set states [cell_states $block]
remove_fillers
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_design
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
place_changed_cells $block $states
lassign [unroute_changed_nets $block $states] changed touched
global_route -end_incremental -allow_congestion
file delete -force $out/5_4_repair_drc.rpt
set violations [route_top_edit $block $out/5_4_repair.log $out/5_4_repair_drc.rpt $route_end_iteration]

write_db $out/5_4_repair_unfilled.odb
filler_placement $fill_cells
global_connect
check_placement -verbose
check_level_supplies

set report [open $out/5_4_repair.rpt w]
puts $report "routed             setup [ns $before_setup] ns (ss), hold [ns $before_hold] ns (ff), extracted"
puts $report "cells changed      $changed, nets rerouted [dict size $touched]"
puts $report "router violations  $violations"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/5_4_repair.rpt]

write_db $out/5_4_repair.odb
