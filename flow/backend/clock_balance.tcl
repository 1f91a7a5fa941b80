# Clock tree balance. Each branch of a built tree is brought to the mean
# register arrival of its latest sibling: top down, every buffer or gate
# whose registers arrive early on average gets delay cells at its input.
# Differences under half a delay cell's step are left.

namespace eval clock_balance {
  variable serial 0

  # a clock buffer at (x, y) in um, driven from input_net; its output net
  proc buffer {master x y input_net prefix} {
    variable serial
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    incr serial
    set name "${prefix}_$serial"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "clock balance: no master $master"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    return [list $inst $net]
  }

  # One delay buffer between a buffer's input net and that buffer, at the
  # buffer's place; the chain grows towards the root.
  proc delay_before {inst master {prefix clock_delay}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      error "clock balance: no clock input on [$inst getName]"
    }
    set net [$input getNet]
    lassign [$inst getLocation] x y
    $input disconnect
    lassign [buffer $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net \
      $prefix] delay output
    $input connect $output
    return $delay
  }

  proc update {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  # clock arrival of every register clock pin, slow corner, ps
  proc register_arrivals {} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times core_clk ss]} {
        dict set found [sta::get_full_name $pin] [expr {[dict get $times core_clk ss] * 1e12}]
      }
    }
    return $found
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # {sum count} of register arrivals below a net, through buffers and gates
  proc subtree {net arrivals} {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lassign [subtree $below $arrivals] s c
          set sum [expr {$sum + $s}]
          incr count $c
        }
      } else {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || $pin eq "NULL"} {
          continue
        }
        set name [sta::get_full_name $pin]
        if {[dict exists $arrivals $name]} {
          set sum [expr {$sum + [dict get $arrivals $name]}]
          incr count
        }
      }
    }
    return [list $sum $count]
  }

  # Delay for the early children of a net, then the same below each child.
  # Registers straight on the net count as one more child: when they are
  # early, they move to a delay cell of their own. The target is the latest
  # child that has no delay yet, since a delayed one can't be made earlier
  # again. With the latest of all, one that rounding had made a little late
  # set a new target each round, and the rounds never settled. Returns the
  # number of delay cells added and branches moved.
  proc balance {net arrivals step master} {
    set children {}
    set direct {}
    set direct_sum 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match BUF* $name] && ![string match ICG* $name]} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && $pin ne "NULL" && [dict exists $arrivals [sta::get_full_name $pin]]} {
          lappend direct $iterm
          set direct_sum [expr {$direct_sum + [dict get $arrivals [sta::get_full_name $pin]]}]
        }
        continue
      }
      set below [output_net $inst]
      if {$below eq "NULL"} {
        continue
      }
      lassign [subtree $below $arrivals] sum count
      if {$count > 0} {
        lappend children [list $inst $below [expr {$sum / $count}] $count $iterm]
      }
    }
    if {[llength $children] == 0} {
      return 0
    }

    # A small branch that is late against the rest of the net moves one
    # level up the tree, rather than delaying all of its siblings. In the
    # unit, the output stage's gate had a subtree of its own and clocked
    # the slice outputs 50 ps after the mean.
    set total [llength $direct]
    set weighted $direct_sum
    foreach child $children {
      lassign $child inst below mean count
      incr total $count
      set weighted [expr {$weighted + $mean * $count}]
    }
    set average [expr {$weighted / $total}]
    set parent [parent_net $net]
    set moved 0
    set kept {}
    foreach child $children {
      lassign $child inst below mean count iterm
      if {$parent ne "NULL" && $mean - $average > $::clock_balance_late * $step
          && $count < 0.1 * $total} {
        $iterm disconnect
        $iterm connect $parent
        puts [format "clock balance: %s %.1f ps after its net's mean, one level up" [$inst getName] \
          [expr {$mean - $average}]]
        incr moved
      } else {
        lappend kept $child
      }
    }
    set children $kept
    if {[llength $children] == 0} {
      return $moved
    }
    set means {}
    foreach child $children {
      lassign $child inst below mean
      if {![string match clock_delay_* [$inst getName]]} {
        lappend means $mean
      }
    }
    if {[llength $direct] > 0} {
      set direct_mean [expr {$direct_sum / [llength $direct]}]
      lappend means $direct_mean
    }
    if {[llength $means] == 0} {
      set means [lmap child $children {lindex $child 2}]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set added 0
    if {[llength $direct] > 0} {
      set cells [expr {int(round(($latest - $direct_mean) / $step))}]
      if {$cells > 0} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set x 0.0
        set y 0.0
        foreach iterm $direct {
          lassign [[$iterm getInst] getLocation] ix iy
          set x [expr {$x + double($ix) / $dbu}]
          set y [expr {$y + double($iy) / $dbu}]
        }
        set x [expr {$x / [llength $direct]}]
        set y [expr {$y / [llength $direct]}]
        lassign [buffer $master $x $y $net clock_delay] leaf leaf_net
        foreach iterm $direct {
          $iterm disconnect
          $iterm connect $leaf_net
        }
        for {set k 1} {$k < $cells} {incr k} {
          delay_before $leaf $master
        }
        incr added $cells
      }
    }
    foreach child $children {
      lassign $child inst below mean
      set cells [expr {max(0, int(round(($latest - $mean) / $step)))}]
      for {set k 0} {$k < $cells} {incr k} {
        delay_before $inst $master
      }
      incr added $cells
      incr added [balance $below $arrivals $step $master]
    }
    return [expr {$added + $moved}]
  }

  # the net that drives a net's buffer, or NULL at the root
  proc parent_net {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
    return NULL
  }
}

# rounds of balance from the clock's root net, slow corner; cells and moves
proc balance_clock_tree {root_net step master rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    clock_balance::update
    set arrivals [clock_balance::register_arrivals]
    set added [clock_balance::balance $root_net $arrivals $step $master]
    puts "clock balance: round $round, $added delay cells or moves"
    incr total $added
    if {$added == 0} {
      break
    }
  }
  return $total
}
