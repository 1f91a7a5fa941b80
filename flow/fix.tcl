# Fix stage: the last violations, mended by ECO on the routed database
#
# The routed repair times its edits on the parasitics from before its own
# rerouting, so misses can appear on the nets that it routed again (6 slew
# pins up to 0.360 ns in the tile's closure pass). This stage reads the
# repaired layout's own extraction, counts slew, capacitance, clock-pin
# slew, hold and setup misses, and when there are any: long clock leaf
# nets split, repair_design, hold buffers
# within setup, setup by sizing alone (no new buffers), legalization of the
# new and resized cells with every other cell locked, and the router on
# their nets only. A clean database is passed on unchanged.
#
# The stage runs twice, each round on the one before and its own
# extraction (FLOW_FIX_FROM to FLOW_FIX_TO): edits change parasitics that
# only a new extraction in a session of its own can read. In the unit's
# closure run one round took setup from -208 to -2 ps.
source $::env(FLOW_ROOT)/flow/level.tcl
source $root/flow/checks.tcl
source $root/flow/reroute.tcl

# hold kept above sign-off's own check, in ps
set fix_hold_margin 2
# Slew is mended down to 10% under the kit's 320 ps pin limit, the margin
# of every repair_design in the flow: sign-off's extraction read two pins
# at 0.3226 and 0.3202 ns on the tile that this stage's own read under the
# limit.
set fix_slew_limit_ps 288
set kit_slew_limit_ps 320

set from $::env(FLOW_FIX_FROM)
set to $::env(FLOW_FIX_TO)
read_db $out/$from.odb
read_level_timing_views
set_flow_derates
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use
set_flow_parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $out/$from.spef
}

set block [ord::get_db_block]
set start_time [clock seconds]
proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
proc misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [ns [sta::worst_slack -corner ss -max]] [ns [sta::worst_slack -corner ff -min]]]
}
# repair_design judges a net by its Steiner estimate, so on a routed net
# that the extraction finds over the slew limit it can leave the driver as
# it is (in the tile: 11 nets found, none changed). The drivers of the pins
# still over the limit are then taken to the next stronger cell of their
# family, up to three steps, round by round.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -verbose
  set text [sta::redirect_string_end]
  set pins {}
  foreach {match pin} [regexp -all -inline -line {^Pin (\S+) } $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc stronger_master {name} {
  if {![regexp {^(.*x)(\d+)(_ASAP7_75t_[A-Z]+)$} $name -> stem drive suffix]} {
    return ""
  }
  for {set step 1} {$step <= 3} {incr step} {
    set candidate $stem[expr {$drive + $step}]$suffix
    set cells [get_lib_cells -quiet */$candidate]
    if {[llength $cells] > 0 && ![get_property [lindex $cells 0] dont_use]} {
      return $candidate
    }
  }
  return ""
}

proc size_slew_drivers {} {
  set_max_transition $::fix_slew_limit_ps [current_design]
  for {set round 0} {$round < 3} {incr round} {
    set sized 0
    set drivers [dict create]
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
      }
    }
    # each driver one step a round, then the timing is read again
    dict for {instance name} $drivers {
      set cell [get_cells $instance]
      set master [stronger_master [get_property $cell ref_name]]
      if {$master ne ""} {
        puts "slew at $name: $instance from [get_property $cell ref_name] to $master"
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        incr sized
      }
    }
    if {$sized == 0} {
      break
    }
  }
  puts "pins over $::fix_slew_limit_ps ps or their capacitance limit after sizing: [llength [slew_violators]]"
}

# Clock pins. Sign-off holds them to 60 ps of slew at TT, a corner that
# this flow does not load; in the unit's closure run a leaf net of one
# gated group, with three registers 40 um west of its driver and eight
# 20 um east, read 73 ps at SS where sign-off read 68.5 ps at TT. A leaf
# net with a clock pin over fix_clock_slew_ps at SS (TT's 60 ps less 10%,
# at that ratio) gets a buffer of the tree's smallest kind beside its
# registers that lie far from the driver, and those registers move onto it:
# the net's registers fall into two groups by place, and the group whose
# centre is the farther from the driver moves. Only registers' clock pins count: clock
# gates and SRAMs keep the nets that the tree gave them.
set fix_clock_slew_ps 57
proc clock_slew_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] > 0 && [get_property $pin slew_max] > $::fix_clock_slew_ps} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc split_clock_net {net index} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    return 0
  }
  lassign [$driver getLocation] driver_x driver_y
  # two groups by place: seeded with the two registers farthest apart,
  # then each register to the nearer group's centre, five times
  set points {}
  foreach iterm $sinks {
    lappend points [[$iterm getInst] getLocation]
  }
  set seed {0 1}
  set longest -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      if {abs($xi - $xj) + abs($yi - $yj) > $longest} {
        set longest [expr {abs($xi - $xj) + abs($yi - $yj)}]
        set seed [list $i $j]
      }
    }
  }
  set centres [list [lindex $points [lindex $seed 0]] [lindex $points [lindex $seed 1]]]
  for {set round 0} {$round < 5} {incr round} {
    set groups {{} {}}
    foreach point $points {
      lassign $point x y
      set distances {}
      foreach centre $centres {
        lassign $centre cx cy
        lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
      }
      set group [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $group [concat [lindex $groups $group] [list $point]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      return 0
    }
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  # the group whose centre lies farther from the driver moves
  set reach {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend reach [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
  }
  set moving [expr {[lindex $reach 1] > [lindex $reach 0] ? 1 : 0}]
  lassign [lindex $centres $moving] sum_x sum_y
  set far {}
  foreach iterm $sinks point $points {
    lassign $point x y
    set distances {}
    foreach centre $centres {
      lassign $centre cx cy
      lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
    }
    if {([lindex $distances 1] < [lindex $distances 0] ? 1 : 0) == $moving} {
      lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $sinks]} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($sum_x) / $dbu}] [expr {double($sum_y) / $dbu}]]
  # insert_buffer appends a number to the names that it is given
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $::clock_buffers 0]] 0] \
    -load_pins $far -location $location -buffer_name fix_clock_$index -net_name fix_clock_net_$index]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  puts "clock slew: [$net getName] split, [llength $far] of [llength $sinks] registers onto [$inst getName] at $location um"
  return 1
}

set before [misses]
lassign $before slews caps setup hold
puts "extracted: $slews slew and $caps capacitance misses, setup $setup ns (ss), hold $hold ns (ff)"
set_max_transition $fix_slew_limit_ps [current_design]
set near [llength [slew_violators]]
puts "extracted: $near pins over $fix_slew_limit_ps ps or their capacitance limit"
set clock_nets [clock_slew_nets]
puts "extracted: [llength $clock_nets] clock nets with a pin over $fix_clock_slew_ps ps"
# repair_design keeps its own margin against the kit's limit
set_max_transition $kit_slew_limit_ps [current_design]

set changed 0
set rerouted 0
set violations 0
set margin_ns [expr {$fix_hold_margin / 1000.0}]
file delete -force $out/${to}_congestion.rpt
if {$near > 0 || [llength $clock_nets] > 0 || $setup < 0 || $hold < $margin_ns} {
  set states [cell_states $block]
  remove_fillers
  global_route -start_incremental -allow_congestion
  set split 0
  foreach net $clock_nets {
    incr split [split_clock_net $net $split]
  }
  if {$near > 0} {
    repair_design
    size_slew_drivers
  }
  if {[sta::worst_slack -corner ff -min] < $fix_hold_margin} {
    repair_timing -hold -hold_margin $fix_hold_margin
  }
  if {[sta::worst_slack -corner ss -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  place_changed_cells $block $states
  lassign [unroute_changed_nets $block $states] changed touched
  set rerouted [dict size $touched]
  global_route -end_incremental -allow_congestion -congestion_report_file $out/${to}_congestion.rpt
  finish_congestion_report $out/${to}_congestion.rpt
  file delete -force $out/${to}_drc.rpt
  set violations [route_after_edit $block $out/$to.log $out/${to}_drc.rpt $route_end_iteration]
  filler_placement $fill_cells
  global_connect
} else {
  finish_congestion_report $out/${to}_congestion.rpt 0
}
check_placement -verbose
check_level_supplies

set report [open $out/$to.rpt w]
puts $report "extracted          $slews slew and $caps capacitance misses, $near pins over $fix_slew_limit_ps ps; setup $setup ns (ss), hold $hold ns (ff)"
puts $report "clock nets         [llength $clock_nets] with a pin over $fix_clock_slew_ps ps"
puts $report "cells changed      $changed, nets rerouted $rerouted"
puts $report "router violations  $violations"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/$to.rpt]

write_db $out/$to.odb
