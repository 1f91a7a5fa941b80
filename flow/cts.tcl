# Clock tree and the repair that follows it
source $::env(FLOW_ROOT)/flow/level.tcl
source $root/flow/checks.tcl

read_db $out/4_place.odb
read_level_timing_views
set_flow_derates
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the flops that talk to them. So their clock pins come off
# the net here and go back onto the register tree afterwards, a few levels
# above the nearest leaf, where their 50 ps of hold needs them. The top's
# partitions come off the same way and get a trunk of their own. The builder also counts a clock gate's
# subtree as insertion delay and balanced that coarsely (gated registers
# 140 ps ahead of free ones in the unit, 121 delay buffers at the top), so
# the gates are taken as plain sinks.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_macro_masters} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk wclk rclk core_clk}} {
      lappend detached [list $pin [$pin getNet] $macro_clock_levels]
      $pin disconnect
    }
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$clock_tree_options

# leaf buffers of a clock net: those that drive registers
proc leaf_drivers {root_net} {
  set leaves {}
  set seen {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        lappend pending $next
        foreach sink [$next getITerms] {
          if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
            lappend leaves $output
            break
          }
        }
      }
    }
  }
  return $leaves
}

# the net a number of buffers up the tree from a net, and the levels climbed
proc up_the_tree {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list $net $level]
}

# A gate's subtree comes on top of its input's arrival, so the gate moves
# up the tree by about as many levels as its subtree has.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  lassign [up_the_tree [$pin getNet] $gate_clock_levels] net level
  $pin disconnect
  $pin connect $net
  puts [format "%s/CLK from %s, %d levels up" [$inst getName] [$net getName] $level]
}

# The top's partitions get a trunk of their own, balanced to their latency,
# once repair has buffered the tree's long wires (partition_clock.tcl).
set partition_pins {}
if {[info exists partition_clock_script]} {
  set partition_pins $detached
  set detached {}
}

foreach entry $detached {
  lassign $entry pin root_net levels
  set inst_name [[$pin getInst] getName]
  set pin_name [[$pin getMTerm] getName]
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach output [leaf_drivers $root_net] {
    lassign [[$output getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }

  set net $root_net
  set level 0
  if {$best ne ""} {
    lassign [up_the_tree [$best getNet] $levels] net level
  }

  # Each macro clock pin gets a buffer of its own beside it, so that its
  # load (25 fF for an SRAM) and its wire stay off the nets that the
  # builder balanced without them. The SRAMs' clock pins sit at the top
  # corner of their pin edge. A buffer legalized onto that corner drew the
  # tree's wide-spaced net against the macro's blockage (router markers on
  # M2 and M4), so it stands a few um out from the pin edge and below the
  # macro's top.
  set name [string map {. _ [ _ ] _} "macro_clock_${inst_name}_$pin_name"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro_box [[$pin getInst] getBBox]
  set offset [expr {round($macro_clock_offset * $dbu)}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  set buffer_y [expr {min(max(int($pin_y), [$macro_box yMin] + $offset), [$macro_box yMax] - $offset)}]
  $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $pin connect $output_net
  puts [format "%s/%s from %s, %d levels above its nearest leaf" $inst_name $pin_name [$net getName] $level]
}
global_connect

set_propagated_clock [all_clocks]

# The free branches reached their registers 40 to 70 ps ahead of the
# gated ones, and most port registers are free, so port skew failed. A
# partition's tree is balanced branch by branch here, gates included, once
# repair has sized the tree's drivers: before that, a gate's subtree read
# 50 ps earlier than it came out.
set balance_cells 0
if {[llength $partition_pins] == 0 && $clock_balance_rounds > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_design
  source $root/flow/backend/clock_balance.tcl
  balance_clock_tree [[$block findBTerm core_clk] getNet] $clock_balance_step $clock_balance_cell \
    $clock_balance_rounds
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      incr balance_cells
    }
  }
}

if {[llength $partition_pins] > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_design
  source $root/$partition_clock_script
  balance_partition_clocks $partition_pins
  global_connect
}

# Port budgets count from the mean arrival at the registers, which the tree
# has just set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
check_level_supplies
estimate_parasitics -placement
if {[llength $partition_pins] > 0} {
  partition_clock_report "after repair"
}

# report
proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
set cells 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set report [open $out/5_1_cts.rpt w]
puts $report "placed cells       $cells"
puts $report "clock buffers      $clock_buffers"
puts $report "hold buffers       $hold_buffers"
puts $report "balance cells      $balance_cells"
puts $report "setup WNS ss       [ns [sta::worst_slack -corner ss -max]] ns"
puts $report "setup TNS ss       [ns [sta::total_negative_slack -corner ss -max]] ns"
puts $report "hold WNS ss        [ns [sta::worst_slack -corner ss -min]] ns"
puts $report "hold WNS ff        [ns [sta::worst_slack -corner ff -min]] ns"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/5_1_cts.rpt]
report_clock_skew -scenes ss > $out/5_1_cts_skew.rpt
report_clock_latency -scenes ss > $out/5_1_cts_latency.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out/5_1_cts_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  > $out/5_1_cts_hold_paths.rpt

write_db $out/5_1_cts.odb
