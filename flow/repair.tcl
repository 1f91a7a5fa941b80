# Timing repair on the routed database, with extracted parasitics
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

foreach corner {ss ff} {
  read_spef -corner $corner $out/5_3_route.spef
}

proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
set before_setup [sta::worst_slack -corner ss -max]
set before_hold [sta::worst_slack -corner ff -min]

# cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Incremental routing stopped on congestion (GRT-0232) in the unit after
# 188 hold buffers, so it may finish with some overflow, which the
# detailed router then has to clear.
remove_fillers
file delete -force $out/5_4_repair_congestion.rpt
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# Setup repair left slew misses behind in the tile (22 pins up to 0.37 ns).
repair_design
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
detailed_placement

# Every net on a cell that is new, resized or moved loses its wires, so
# that the router connects it again.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/5_4_repair_congestion.rpt
finish_congestion_report $out/5_4_repair_congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair never touched, next to new cells. That cell's nets then lose
# their wires too and the router starts again; the pin is read from this
# stage's log, since the error carries only its number.
set log_file $out/5_4_repair.log
set attempts 0
while {[catch {
  detailed_route -output_drc $out/5_4_repair_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
} message]} {
  set pin_name ""
  if {[file exists $log_file]} {
    set channel [open $log_file]
    foreach line [split [read $channel] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $channel
  }
  if {[incr attempts] > 5 || $pin_name eq ""} {
    error "detailed route: $message"
  }
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    error "detailed route: $message, and no instance for $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
    }
  }
  puts "detailed route: $pin_name had no access point; the nets of [$inst getName] are routed again"
}
write_db $out/5_4_repair_unfilled.odb
filler_placement $fill_cells
global_connect
check_placement -verbose
check_level_supplies

set violations 0
if {[file exists $out/5_4_repair_drc.rpt]} {
  set channel [open $out/5_4_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set report [open $out/5_4_repair.rpt w]
puts $report "routed             setup [ns $before_setup] ns (ss), hold [ns $before_hold] ns (ff), extracted"
puts $report "cells changed      $changed, nets rerouted [dict size $touched]"
puts $report "router violations  $violations"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/5_4_repair.rpt]

write_db $out/5_4_repair.odb
