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

# Useful skew at the edges. The specification leaves the east edge 350 ps
# of each slice input's cycle (650 ps outside), and in the routed top of
# 29ec072 the paths from slice_in_valid and slice_out_ready into the east
# edge's registers missed setup by up to 38 ps, while those registers were
# clocked within 9 ps of core_clk's mean, had 140 ps or more of setup slack
# after them and 22 ps or more of hold slack before them. Each leaf net's
# registers that capture a failing input path move behind delay cells of
# their own, one for each step of the deficit (and 5 ps more), as far as
# sign-off's port skew allows with port_skew_use ps (of 50) and their own
# outputs keep 20 ps of setup slack. Hold repair below then sees the
# shorter hold window. Leaf nets with a non-default rule are left alone:
# rerouted, the tree's rule nets at the east edge's clock gates kept
# markers against the supply rails in the diagnostic run.
set port_skew_use 35.0
source $root/flow/backend/clock_balance.tcl
proc delay_input_captures {block} {
  set mean [mean_clock_arrival core_clk ss]
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  # leaf net: worst slack and the capture registers' clock pins
  set groups [dict create]
  foreach entry $ends {
    lassign $entry start end slack
    if {[llength [get_ports -quiet $start]] == 0} {
      continue
    }
    set cell [get_cells -of_objects [get_pins $end]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $clock_pin]]
    if {![dict exists $groups $net_name]} {
      dict set groups $net_name [list $slack {}]
    }
    lassign [dict get $groups $net_name] worst pins
    dict set groups $net_name [list [expr {min($worst, $slack)}] [lsort -unique [concat $pins [list [get_full_name $clock_pin]]]]]
  }
  set added 0
  set moved 0
  dict for {net_name group} $groups {
    lassign $group worst pin_names
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      puts "edge skew: $net_name left (not found or with a non-default rule)"
      continue
    }
    set latest -1e9
    set least_output 1e9
    foreach name $pin_names {
      set pin [get_pins $name]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set latest [expr {max($latest, [dict get $times core_clk ss] * 1e12 - $mean)}]
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set least_output [expr {min($least_output, [get_property $output slack_max])}]
      }
    }
    set step $::clock_balance_step
    set cells [expr {int(ceil((5.0 - $worst) / $step))}]
    set cells [expr {min($cells, int(floor(($::port_skew_use - $latest) / $step)))}]
    set cells [expr {min($cells, int(floor(($least_output - 20.0) / $step)))}]
    if {$cells < 1} {
      puts [format "edge skew: %s left, %.1f ps, registers %.1f ps after the mean, outputs %.1f ps" \
        $net_name $worst $latest $least_output]
      continue
    }
    set loads [get_pins $pin_names]
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach name $pin_names {
      lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] ix iy
      set x [expr {$x + double($ix) / $dbu / [llength $pin_names]}]
      set y [expr {$y + double($iy) / $dbu / [llength $pin_names]}]
    }
    for {set k 0} {$k < $cells} {incr k} {
      # insert_buffer appends a number to the names that it is given
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$::clock_balance_cell] 0] \
        -load_pins $loads -location [list $x $y] -buffer_name edge_skew_$added -net_name edge_skew_net_$added]
      set inst [$block findInst [get_full_name $buffer]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        } elseif {[$iterm isInputSignal]} {
          set loads [get_pins "[get_full_name $buffer]/[[$iterm getMTerm] getName]"]
        }
      }
      incr added
    }
    incr moved [llength $pin_names]
    puts [format "edge skew: %d registers on %s behind %d delay cells (%.1f ps; %.1f ps after the mean, outputs %.1f ps)" \
      [llength $pin_names] $net_name $cells $worst $latest $least_output]
  }
  return [list $moved $added]
}

set states [cell_states $block]
remove_fillers
file delete -force $out/5_4_repair_congestion.rpt
global_route -start_incremental -allow_congestion
lassign [delay_input_captures $block] skewed skew_cells
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_design
# Hold repair within setup: a hold buffer that takes setup slack lands on
# the input's shared net, as at the tree stage of 239a734, and costs every
# path through it.
repair_timing -hold -hold_margin $route_hold_margin
place_changed_cells $block $states
lassign [unroute_changed_nets $block $states] changed touched
global_route -end_incremental -allow_congestion -congestion_report_file $out/5_4_repair_congestion.rpt
finish_congestion_report $out/5_4_repair_congestion.rpt
file delete -force $out/5_4_repair_drc.rpt
set violations [route_top_edit $block $out/5_4_repair.log $out/5_4_repair_drc.rpt $route_end_iteration]

write_db $out/5_4_repair_unfilled.odb
filler_placement $fill_cells
global_connect
check_placement -verbose
check_level_supplies

set report [open $out/5_4_repair.rpt w]
puts $report "routed             setup [ns $before_setup] ns (ss), hold [ns $before_hold] ns (ff), extracted"
puts $report "edge skew          $skewed registers behind $skew_cells delay cells"
puts $report "cells changed      $changed, nets rerouted [dict size $touched]"
puts $report "router violations  $violations"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/5_4_repair.rpt]

write_db $out/5_4_repair.odb
