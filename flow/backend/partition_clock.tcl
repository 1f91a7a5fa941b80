# Clock of the top's partitions, after the top's own tree is built
#
# Each partition clocks its registers a mean latency after its clock pin
# (the .latency file of its slow-corner view). The partition pins get a
# trunk of their own from the clock port: a root buffer at the port and,
# for each pin, repeaters along a path around the other partitions, ending
# in a buffer beside the pin. Delay buffers then go at the root of every
# branch that is early, the top's own tree included, until the top's
# registers and each partition's registers see the clock at the same mean
# time at the slow corner.

# spacing of the trunk's repeaters (um), distance kept from a partition's
# outline, the buffers used and the largest delay chain on one branch
set partition_clock_spacing 80.0
set partition_clock_clearance 3.0
set partition_clock_repeater BUFx12f_ASAP7_75t_L
set partition_clock_delay_cell BUFx4_ASAP7_75t_L
set partition_clock_max_delay_cells 40
set partition_clock_rounds 10

# The builder's tree over the sparse top clocks the edge regions 90 to
# 180 ps after the logic at the north centre, so the top's own tree is
# balanced before the partitions are hung.
source $root/flow/backend/clock_balance.tcl

namespace eval partition_clock {


  # Take out the delay cell next to a buffer, if its input has one; 1 if so.
  proc delay_remove {inst} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match partition_clock_delay_* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set upstream ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $upstream
    return 1
  }

  # partition outlines in um, with clearance
  proc outlines {clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list \
          [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box yMin]) / $dbu - $clearance}] \
          [expr {double([$box xMax]) / $dbu + $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
      }
    }
    return $boxes
  }

  # Path from the root across the top band, down beside any outline in the
  # way, and along the pin's edge: a list of corner points.
  proc path {x0 y0 x1 y1 boxes} {
    set xv $x1
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$xv > $bx0 && $xv < $bx1 && $high > $by0 && $low < $by1 && !($y1 >= $by0 && $y1 <= $by1)} {
        set xv [expr {abs($xv - $bx0) < abs($xv - $bx1) ? $bx0 : $bx1}]
      }
    }
    return [list [list $x0 $y0] [list $xv $y0] [list $xv $y1] [list $x1 $y1]]
  }

  # points every spacing um along a path, the start excluded, the end included
  proc along {points spacing} {
    set length 0.0
    set segments {}
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      set l [expr {abs($bx - $ax) + abs($by - $ay)}]
      lappend segments [list $ax $ay $bx $by $l]
      set length [expr {$length + $l}]
    }
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set step [expr {$length / $count}]
    set found {}
    for {set k 1} {$k <= $count} {incr k} {
      set target [expr {$k * $step}]
      set walked 0.0
      foreach segment $segments {
        lassign $segment ax ay bx by l
        if {$walked + $l >= $target - 1e-6 || $segment eq [lindex $segments end]} {
          set f [expr {$l > 0 ? ($target - $walked) / $l : 0.0}]
          set f [expr {min(1.0, max(0.0, $f))}]
          lappend found [list [expr {$ax + ($bx - $ax) * $f}] [expr {$ay + ($by - $ay) * $f}]]
          break
        }
        set walked [expr {$walked + $l}]
      }
    }
    return $found
  }

  # arrival of a rising clock edge at a pin, slow corner, in ps
  proc arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "partition clock: no pin $pin_name"
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found core_clk ss]} {
      error "partition clock: no core_clk arrival at $pin_name"
    }
    return [expr {[dict get $found core_clk ss] * 1e12}]
  }

  proc top_mean {} {
    return [mean_clock_arrival core_clk ss]
  }

  # the latest of the branches that have no delay cell
  proc target {arrivals counts} {
    set fixed {}
    foreach arrival $arrivals count $counts {
      if {$count == 0} {
        lappend fixed $arrival
      }
    }
    if {[llength $fixed] == 0} {
      return [tcl::mathfunc::min {*}$arrivals]
    }
    return [tcl::mathfunc::max {*}$fixed]
  }

  # mean register arrival of each branch, slow corner, ps
  proc arrivals {names latencies} {
    set found {}
    foreach name $names latency $latencies {
      if {$name eq "top"} {
        lappend found [top_mean]
      } else {
        lappend found [expr {[arrival $name] + $latency}]
      }
    }
    return $found
  }

}

# The top's other clocks (fabric_clk) reach only its own registers, and
# nothing balanced their trees: in the diagnostic run, routed, at the slow
# corner, fabric_clk's free leaves clocked the register bank's port
# registers 47 ps before the clock's mean, and its gated groups 33 ps
# after it, against sign-off's 50 ps port skew; almost every fabric_clk
# register is on a port path. Each gets the same balance as core_clk's own
# tree, on its own arrivals.
proc balance_other_clock_trees {} {
  set block [ord::get_db_block]
  set cells 0
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name eq "core_clk"} {
      continue
    }
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        continue
      }
      set root [$bterm getNet]
      for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
        clock_balance::update
        set arrivals [dict create]
        foreach pin [sta::all_registers -clock_pins] {
          set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          if {[dict exists $times $name ss]} {
            dict set arrivals [sta::get_full_name $pin] [expr {[dict get $times $name ss] * 1e12}]
          }
        }
        set added [clock_balance::balance $root $arrivals $::clock_balance_step $::clock_balance_cell]
        puts "clock balance: $name round $round, $added delay cells or moves"
        incr cells $added
        if {$added == 0} {
          break
        }
      }
    }
  }
  return $cells
}

# entries: {pin net levels} of each detached partition clock pin
proc balance_partition_clocks {entries} {
  file delete $::out/5_1_cts_balance.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # inside the core, below or beside the port
  set core [$block getCoreArea]
  set root_x [expr {min(max($root_x, double([$core xMin]) / $dbu + 2.0), double([$core xMax]) / $dbu - 2.0)}]
  set root_y [expr {min(max($root_y, double([$core yMin]) / $dbu + 2.0), double([$core yMax]) / $dbu - 2.0)}]

  set_propagated_clock [all_clocks]
  set top_tree_cells [balance_clock_tree $port_net $::clock_balance_step $::clock_balance_cell \
    $::clock_balance_rounds]
  incr top_tree_cells [balance_other_clock_trees]

  # The top's own tree, as the builder left it, hangs on a buffer at the
  # port, in front of which its delay goes.
  set top_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend top_loads $iterm
    }
  }
  lassign [clock_balance::buffer $::partition_clock_repeater $root_x $root_y $port_net \
    top_clock_root] top_root top_net
  foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $top_net
  }

  lassign [clock_balance::buffer $::partition_clock_repeater $root_x $root_y $port_net \
    partition_clock_root] trunk_root trunk_net
  set boxes [partition_clock::outlines $::partition_clock_clearance]

  # one branch for each partition pin
  set branches {}
  foreach entry $entries {
    lassign $entry pin
    set inst [$pin getInst]
    set partition [[$inst getMaster] getName]
    set latency_file $::view_dir($partition)/${partition}_SS.latency
    set channel [open $latency_file]
    set line [gets $channel]
    close $channel
    if {[lindex $line 0] ne "core_clk" || ![string is double -strict [lindex $line 1]]} {
      error "partition clock: unreadable $latency_file: $line"
    }
    set latency [lindex $line 1]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / $dbu}]
    set pin_y [expr {$pin_y / $dbu}]
    # the pin's side of the outline: the buffer stands just outside it
    set ibox [$inst getBBox]
    set sides [list \
      [list [expr {abs($pin_y - [$ibox yMax] / double($dbu))}] 0 $::partition_clock_clearance] \
      [list [expr {abs($pin_y - [$ibox yMin] / double($dbu))}] 0 -$::partition_clock_clearance] \
      [list [expr {abs($pin_x - [$ibox xMax] / double($dbu))}] $::partition_clock_clearance 0] \
      [list [expr {abs($pin_x - [$ibox xMin] / double($dbu))}] -$::partition_clock_clearance 0]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance dx dy
    set end_x [expr {$pin_x + $dx}]
    set end_y [expr {$pin_y + $dy}]

    set points [partition_clock::path $root_x $root_y $end_x $end_y $boxes]
    set net $trunk_net
    set first ""
    foreach point [partition_clock::along $points $::partition_clock_spacing] {
      lassign $point x y
      lassign [clock_balance::buffer $::partition_clock_repeater $x $y $net partition_clock] repeater net
      if {$first eq ""} {
        set first $repeater
      }
    }
    $pin connect $net
    set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
    lappend branches [list $pin_name $first $latency $partition]
    puts [format "partition clock: %s from the port, %d repeaters" $pin_name \
      [llength [partition_clock::along $points $::partition_clock_spacing]]]
  }
  global_connect
  set_propagated_clock [all_clocks]
  clock_balance::update

  # Each branch that is early, the top's own tree included, gets delay
  # cells at its root: one first, to measure the step, then the number that
  # its deficit asks for at that step. The target is the latest branch that
  # has no delay cell, since that one can't be made earlier. Branches share
  # the trunk's root, so each round moves the others a little, and the
  # rounds go on until every branch is within half a step of the target. A
  # branch gives cells back only past three quarters of a step, so that two
  # branches don't trade a cell back and forth.
  set names [list top]
  set roots [list $top_root]
  set latencies [list 0.0]
  foreach branch $branches {
    lassign $branch pin_name first latency
    lappend names $pin_name
    lappend roots $first
    lappend latencies $latency
  }
  set arrivals [partition_clock::arrivals $names $latencies]
  set steps [lrepeat [llength $names] 15.0]
  set counts [lrepeat [llength $names] 0]
  puts [format "partition clock: start %s" $arrivals]
  for {set round 0} {$round < $::partition_clock_rounds} {incr round} {
    set target [partition_clock::target $arrivals $counts]
    set added {}
    set changed 0
    foreach name $names root $roots arrival $arrivals step $steps count $counts {
      set error [expr {$target - $arrival}]
      set cells 0
      if {$error > $step / 2 && $count == 0} {
        set cells 1
      } elseif {$error > $step / 2 || -$error > 0.75 * $step} {
        set cells [expr {int(round($error / $step))}]
        set cells [expr {max(-$count, min($cells, $::partition_clock_max_delay_cells - $count))}]
      }
      for {set k 0} {$k < $cells} {incr k} {
        clock_balance::delay_before $root $::partition_clock_delay_cell partition_clock_delay
      }
      for {set k 0} {$k < -$cells} {incr k} {
        partition_clock::delay_remove $root
      }
      if {$cells != 0} {
        set changed 1
      }
      lappend added $cells
    }
    if {!$changed} {
      break
    }
    clock_balance::update
    set new_arrivals [partition_clock::arrivals $names $latencies]
    set new_steps {}
    set new_counts {}
    foreach arrival $arrivals new $new_arrivals cells $added step $steps count $counts {
      if {$cells != 0 && ($new - $arrival) / $cells > 1.0} {
        set step [expr {($new - $arrival) / $cells}]
      }
      lappend new_steps $step
      lappend new_counts [expr {$count + $cells}]
    }
    set arrivals $new_arrivals
    set steps $new_steps
    set counts $new_counts
    puts [format "partition clock: round %d, target %.1f, cells %s, now %s" $round $target $counts $arrivals]
  }
  set target [partition_clock::target $arrivals $counts]

  set ::partition_clock_summary [list $branches $target $round $top_tree_cells]
  balance_port_registers
  partition_clock_report "after balancing"
}

# Port registers. Sign-off holds every register on a port path within
# 50 ps of its clock's mean register arrival (each arrival midway between
# early and late) at every corner. The balances above work on branch means,
# so a single late or early leaf can stay off. In the diagnostic run,
# routed and extracted, at the slow corner, core_clk's port registers lay
# from 26 ps before its mean to 27 ps after it, and fabric_clk's (before
# its own balance) from 47 ps before to 33 ps after. So the top's port
# registers are checked as one group per clock, on the placement estimates
# here: one over port_register_limit ps late moves one level up the tree
# (onto the net in front of its leaf buffer, never onto a clock gate's
# output), and a leaf's early ones get delay cells of their own in front of
# them, one for each step of their mean deficit. An early register that
# takes an input shortens that input's budget: in the routed top of
# 239a734, slice_out_chroma's registers came 25 ps before core_clk's mean
# and slice_out_ready's paths into them missed setup by 34 ps, while their
# outputs had time to spare. So the limit is 15 ps, under a delay cell's
# step (23 ps); the routed tree differed from these estimates by 8 ps on
# the diagnostic run's worst port register.
set port_register_limit 15.0
set port_register_rounds 3

namespace eval port_registers {
  # clock pins of the registers on port paths: endpoints of paths from
  # the inputs, start points of paths to the outputs; clock ports aside
  proc pins {} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
      }
    }
    set cells [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100000] {
      set pin [get_property $path startpoint]
      if {![get_property $pin is_port]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    # registers only: a clock gate's enable is a port path too, but the
    # gate is no sink of the check, and a delay in front of it moves its
    # whole group; the partitions count by their own checks
    set found {}
    set partitions [::clock_arrival::macros]
    foreach pin [sta::all_registers -clock_pins] {
      if {[[[$pin instance] cell] name] in $partitions} {
        continue
      }
      if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend found $pin
      }
    }
    return $found
  }

  # {clock arrival} of a clock pin at the slow corner, ps
  proc arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
      if {[dict exists $corners ss]} {
        return [list $clock [expr {[dict get $corners ss] * 1e12}]]
      }
    }
    return {}
  }

  proc iterm {pin} {
    return [sta::sta_to_db_pin $pin]
  }

  # Registers off the mean by more than the limit, by leaf net: a list of
  # {net deviation iterms}; deviation is the leaf's mean, in ps.
  proc outliers {pins limit} {
    set means [dict create]
    set groups [dict create]
    foreach pin $pins {
      set found [arrival $pin]
      if {[llength $found] == 0} {
        continue
      }
      lassign $found clock time
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock ss]
      }
      set deviation [expr {$time - [dict get $means $clock]}]
      if {abs($deviation) <= $limit} {
        continue
      }
      set iterm [iterm $pin]
      set net [$iterm getNet]
      set side [expr {$deviation > 0 ? "late" : "early"}]
      dict lappend groups [list [$net getName] $side] [list $iterm $deviation]
    }
    set found {}
    dict for {key members} $groups {
      lassign $key net_name side
      set sum 0.0
      set iterms {}
      foreach member $members {
        lassign $member iterm deviation
        set sum [expr {$sum + $deviation}]
        lappend iterms $iterm
      }
      lappend found [list [[ord::get_db_block] findNet $net_name] [expr {$sum / [llength $members]}] $iterms]
    }
    return $found
  }
}

proc balance_port_registers {} {
  set pins [port_registers::pins]
  # a leaf net is changed once: a group moved up or delayed counts in its
  # clock's mean, which moves with it
  set done [dict create]
  set moved 0
  set delayed 0
  for {set round 0} {$round < $::port_register_rounds} {incr round} {
    clock_balance::update
    set changed 0
    foreach group [port_registers::outliers $pins $::port_register_limit] {
      lassign $group net deviation iterms
      if {[dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      if {$deviation > 0} {
        # up one level, onto a net that a buffer drives: a clock gate's own
        # output net takes no more loads
        set parent [clock_balance::parent_net $net]
        if {$parent eq "NULL" || [clock_balance::parent_net $parent] eq "NULL"} {
          puts [format "port registers: %d on %s %.1f ps late, next to a gate or the root; left" \
            [llength $iterms] [$net getName] $deviation]
          continue
        }
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $parent
        }
        incr moved [llength $iterms]
        puts [format "port registers: %d on %s %.1f ps late, onto %s" [llength $iterms] [$net getName] \
          $deviation [$parent getName]]
      } else {
        set cells [expr {max(1, int(round(-$deviation / $::clock_balance_step)))}]
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
          lassign [[$iterm getInst] getLocation] ix iy
          set x [expr {$x + double($ix) / $dbu / [llength $iterms]}]
          set y [expr {$y + double($iy) / $dbu / [llength $iterms]}]
        }
        lassign [clock_balance::buffer $::clock_balance_cell $x $y $net port_clock_delay] leaf leaf_net
        dict set done [$leaf_net getName] 1
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        for {set k 1} {$k < $cells} {incr k} {
          clock_balance::delay_before $leaf $::clock_balance_cell port_clock_delay
        }
        incr delayed $cells
        puts [format "port registers: %d on %s %.1f ps early, behind %d delay cells" [llength $iterms] \
          [$net getName] $deviation $cells]
      }
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  clock_balance::update
  set left [port_registers::outliers $pins $::port_register_limit]
  puts [format "port registers: %d clock pins, %d moved up, %d delay cells, %d leaf groups still over %.0f ps" \
    [llength $pins] $moved $delayed [llength $left] $::port_register_limit]
  set ::port_register_summary [list [llength $pins] $moved $delayed [llength $left]]
}

# the balance as it stands, appended to the stage's balance report
proc partition_clock_report {when} {
  lassign $::partition_clock_summary branches target round top_tree_cells
  clock_balance::update
  set report [open $::out/5_1_cts_balance.rpt a]
  puts $report "Partition clock balance at SS (ps), $when: pin arrival + the partition's mean latency"
  puts $report [format "%-28s %8s %8s %8s" branch pin latency registers]
  foreach branch $branches {
    lassign $branch pin_name first latency
    set arrival [partition_clock::arrival $pin_name]
    puts $report [format "%-28s %8.1f %8.1f %8.1f" $pin_name $arrival $latency [expr {$arrival + $latency}]]
  }
  puts $report [format "%-28s %8s %8s %8.1f" "top registers (mean)" "" "" [partition_clock::top_mean]]
  set delays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match partition_clock_delay_* [$inst getName]]} {
      incr delays
    }
  }
  puts $report "delay cells        $delays ($::partition_clock_delay_cell) on the partition branches, $top_tree_cells in the top's own tree"
  puts $report [format "target             %.1f (the latest branch without delay)" $target]
  puts $report "rounds             $round"
  lassign $::port_register_summary pins moved delayed left
  puts $report "port registers     $pins clock pins, $moved moved up, $delayed delay cells, $left leaf groups over $::port_register_limit ps"
  puts $report ""
  close $report
  puts [exec cat $::out/5_1_cts_balance.rpt]
}
