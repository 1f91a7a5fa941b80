# The top's port paths as flat timing reads them, mended on the routed top
#
# Flat timing (flat_timing.tcl) counts the port budgets from the register
# nearest the mean clock arrival of the whole hierarchy, which lies inside
# a partition, while the top's own timing and sign-off count them from the
# mean of the top's registers. On the top of 4b19f2a flat timing read
# slice_out_ready into u_east_edge.u_fifo.read_pointer[3] 2.7 ps short of
# setup at SS with the base tile and 0.1 ps with the round tile, where the
# top's own reading had it met, and scan_in[2] into u_tile1's scan chain
# 0.4 ps short of hold at FF with the round tile (+0.7 ps with the base
# tile). The references differ by revision because each tile revision has
# its own registers.
#
# top_flat_list.tcl lists, for both tile revisions and every mode and
# corner, the paths from or to a top port under the list's margin in flat
# timing, with their pins in the top. Here, in the flow's reading (both
# corners, the partitions' models), each listed path is mended until it has
# gained its deficit to that margin, measured as the change of its slack in
# this session, which is the change of its delay:
#   setup: the top's cells on the path to a faster threshold (RVT to LVT,
#     LVT to SLVT) from the endpoint backwards, then the endpoint
#     register's flavour; a swap stays only while every hold path through
#     the cell keeps hold_keep ps at FF;
#   hold: the cells to a slower threshold (SLVT to LVT, LVT to RVT), then
#     the endpoint register's flavour, while setup keeps setup_keep ps at
#     SS; last, delay buffers ahead of the path's last pin in the top (a
#     partition's input pin or the endpoint register's data pin), placed
#     beside that pin's driver, while that pin keeps setup_keep ps of
#     setup (at most delay_cells_max a path);
#   setup, still short: delay buffers ahead of the endpoint register's clock
#     pin, placed beside the register, while the paths that it launches keep
#     setup_keep ps of setup at SS, every path into it hold_keep ps of hold
#     at FF, and its clock arrival stays within skew_window ps of the top's
#     mean at each corner (at most skew_cells_max a register). Where the
#     later clock leaves a path into the register short of hold, a delay
#     buffer goes ahead of the last input pin of that path that keeps
#     setup_keep ps of setup with it, which leaves the setup paths through
#     the other inputs as they were (at most skew_hold_max a register);
#     where the margins are not all kept, the clock delay buffer goes to a
#     faster flavour (RVT, then LVT, then SLVT), and a register whose
#     margins can't all be kept with any of them gets nothing.
# Swaps share footprint and pins, so nothing moves and no wire changes.
# Inserted buffers are legalized with every other cell locked, and only
# their nets are routed again.
#
# Before that, the cells on rail stretches that the top's grid does not
# reach move off them (top_rail.tcl); they are legalized and routed with
# the inserted buffers.
#
# FLOW_FLAT_FROM names the database (with its .spef), FLOW_FLAT_LISTS the
# lists; the result is 5_6_flat.odb, on which top_hold.tcl reads the inputs' hold
# once more as 5_6_fix (see top.mk).
source $::env(FLOW_ROOT)/flow/level.tcl
source $root/flow/checks.tcl
source $root/flow/reroute.tcl
source $root/flow/top_rail.tcl

# route_top_edit, the routed repair's detailed route after an edit, which
# unroutes only the net of a pin without an access point. It is read from
# top_repair.tcl rather than moved to a shared file, since that script's
# content is part of the routed repair's stamp.
set channel [open $root/flow/top_repair.tcl]
set text [read $channel]
close $channel
if {![regexp -lineanchor {^proc route_top_edit .*?^\}$} $text definition]} {
  error "top_repair.tcl defines no route_top_edit"
}
eval $definition

set margin $::env(FLAT_LIST_MARGIN)
set hold_keep 5.0
set setup_keep 10.0
# At most two delay buffers a path. The ECO route that they need takes the
# top's usual passes (route_end_iteration): on the top of 4b19f2a its first
# pass reported 68 markers (41 M1 and 27 M2 metal spacing) with one BUFx2
# on scan_in[2]'s net and the same 68 with no edit at all, so they come
# from routing this database again and are left to the later passes, as in
# the routed repair's rounds (1,342 and 990 markers after their first
# passes, none at the end).
set delay_cell BUFx2_ASAP7_75t_R
set delay_cells_max 2
# Flat timing counts port budgets from the register nearest the mean clock
# arrival of the whole hierarchy, and the top's east-edge registers can lie
# 30 ps before it (runs/16_start_core_reset.rst); the top's own reading counts
# from the mean of the top's registers. A later capture clock on a short
# port path's register serves both readings while the register stays near
# the top's mean, which sign-off's clock check holds port registers to.
# On the top of 868eda6 with one RVT delay cell,
# u_east_edge.u_fifo.read_pointer[2]'s clock came 30.5 ps from the mean, and
# two hold cells left u_east_edge.credits[2]'s input hold at 4.75 ps.
set skew_flavours {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set skew_cell [lindex $skew_flavours 0]
set skew_cells_max 2
set skew_window 30.0
set skew_hold_max 3
set source_stage $::env(FLOW_FLAT_FROM)
set start_time [clock seconds]

read_db $out/$source_stage.odb
read_level_timing_views
set_flow_derates
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use
foreach corner {ss ff} {
  read_spef -corner $corner $out/$source_stage.spef
}
set block [ord::get_db_block]
proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
# Timing properties (slack of a path or a pin) come in the SDC's unit, ps.
proc ps {value} {
  return [expr {double($value)}]
}
set before_setup [sta::worst_slack -corner ss -max]
set before_hold [sta::worst_slack -corner ff -min]

# worst deficit of each listed path over every list
set entries [dict create]
set listed 0
foreach list_file $::env(FLOW_FLAT_LISTS) {
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      error "$list_file: unparsed line '$line'"
    }
    lassign $line side start end slack pins
    incr listed
    set need [expr {$margin - $slack}]
    set key [list $side $start $end]
    if {![dict exists $entries $key] || [lindex [dict get $entries $key] 0] < $need} {
      dict set entries $key [list $need $pins [file rootname [file tail $list_file]]]
    }
  }
  close $channel
}
puts "flat port paths: $listed listed, [dict size $entries] distinct"

# A listed path in this session's terms: its first point in the top (a port
# or a top cell's pin) and its last, which for an endpoint inside a
# partition is that partition's pin on the net of the last top pin.
proc top_ends {start end pins} {
  set first [lindex $pins 0]
  set from [list -from [get_ports -quiet $first]]
  if {[llength [lindex $from 1]] == 0} {
    set from [list -through [get_pins $first]]
  }
  set last [lindex $pins end]
  if {[llength [get_ports -quiet $last]] > 0} {
    return [list $from [get_ports $last]]
  }
  set slash [string first / $end]
  set partition [string range $end 0 [expr {$slash - 1}]]
  if {$slash < 0 || [llength [get_cells -quiet $partition]] == 0 || ![is_partition $partition]} {
    return [list $from [get_pins $last]]
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $last]] -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $partition} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "no pin of $partition on the net of $last, for $start to $end"
  }
  return [list $from $loads]
}

proc is_partition {name} {
  return [expr {[get_property [get_cells $name] ref_name] in $::partitions}]
}

# slack in ps of the path between the two ends, setup at SS or hold at FF
proc path_slack {side ends} {
  lassign $ends from to
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set corner [expr {$side eq "setup" ? "ss" : "ff"}]
  set path [lindex [find_timing_paths {*}$from -to $to -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    error "no $side path from [get_full_name [lindex $from 1]] to [get_full_name $to]"
  }
  return [ps [get_property $path slack]]
}

# least setup (max) or hold (min) slack in ps at a cell's outputs
proc output_slack {inst_name delay} {
  set least 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set least [expr {min($least, [ps [get_property $pin slack_$delay]])}]
  }
  return $least
}

proc pin_slack {pin delay} {
  return [ps [get_property $pin slack_$delay]]
}

# the top's combinational cells of the path, in path order, and its
# endpoint register in the top, if any
proc path_cells {pins} {
  set cells {}
  set register ""
  foreach name $pins {
    if {[llength [get_ports -quiet $name]] > 0} {
      continue
    }
    set cell [get_cells -of_objects [get_pins $name]]
    set cell_name [get_full_name $cell]
    if {[regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]} {
      if {$name eq [lindex $pins end]} {
        set register $cell_name
      }
      continue
    }
    if {[lindex $cells end] ne $cell_name} {
      lappend cells $cell_name
    }
  }
  return [list $cells $register]
}

proc swap_to {inst_name master} {
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
}

set swapped {}
set buffered {}
set skews {}
set skew_buffers {}
set skew_hold_buffers {}
set short {}
set fixes {}
set insertions {}
dict for {key entry} $entries {
  lassign $key side start end
  lassign $entry need pins list_name
  set ends [top_ends $start $end $pins]
  set before [path_slack $side $ends]
  set gained 0.0
  lassign [path_cells $pins] cells register
  if {$side eq "setup"} {
    set steps {R L L SL}
  } else {
    set steps {SL L L R}
  }
  foreach {from_vt to_vt} $steps {
    foreach name [lreverse $cells] {
      if {$gained >= $need} {
        break
      }
      set master [get_property [get_cells $name] ref_name]
      if {![regexp "^(.*)_ASAP7_75t_${from_vt}\$" $master -> stem]} {
        continue
      }
      set target ${stem}_ASAP7_75t_$to_vt
      set target_cells [get_lib_cells -quiet */$target]
      if {[llength $target_cells] == 0 || ($to_vt ne "R" && [get_property [lindex $target_cells 0] dont_use])} {
        continue
      }
      swap_to $name $target
      if {$side eq "setup"} {
        set kept [expr {[output_slack $name min] >= $hold_keep}]
      } else {
        set kept [expr {[output_slack $name max] >= $setup_keep}]
      }
      if {!$kept} {
        swap_to $name $master
        puts "flat $side: $name kept at $master"
        continue
      }
      set gained [expr {[path_slack $side $ends] - $before}]
      lappend swapped $name
      puts [format "flat %s: %s %s to %s, %s gained %.2f of %.2f ps" $side $name $master $target $end $gained $need]
    }
  }
  # the endpoint register's flavour of the same size that suits the path
  # best, while its data pin and its outputs keep both margins
  if {$gained < $need && $register ne "" && \
      [regexp {^((DFF|SDF)\S*)_ASAP7_75t_(L|SL|R)$} [get_property [get_cells $register] ref_name] -> stem]} {
    set register_master [get_property [get_cells $register] ref_name]
    set data_pin [get_pins [lindex $pins end]]
    set best $register_master
    set best_gain $gained
    foreach vt {SL L R} {
      set target ${stem}_ASAP7_75t_$vt
      if {$target eq $register_master || [llength [get_lib_cells -quiet */$target]] == 0} {
        continue
      }
      swap_to $register $target
      # the side being mended is judged by the path's gain alone
      if {$side eq "setup"} {
        set holds [expr {min([pin_slack $data_pin min], [output_slack $register min]) >= $hold_keep}]
        set setups [expr {[output_slack $register max] >= $setup_keep}]
      } else {
        set holds [expr {[output_slack $register min] >= $hold_keep}]
        set setups [expr {min([pin_slack $data_pin max], [output_slack $register max]) >= $setup_keep}]
      }
      set now [expr {[path_slack $side $ends] - $before}]
      puts [format "flat %s: %s as %s gains %.2f ps, hold %s, setup %s" $side $register $target $now \
        [expr {$holds ? "kept" : "short"}] [expr {$setups ? "kept" : "short"}]]
      if {$holds && $setups && $now > $best_gain} {
        set best $target
        set best_gain $now
      }
    }
    swap_to $register $best
    if {$best ne $register_master} {
      set gained $best_gain
      lappend swapped $register
      puts [format "flat %s: %s %s to %s, %s gained %.2f of %.2f ps" $side $register $register_master $best $end $gained $need]
    }
  }
  if {$gained < $need && $side eq "hold" && $delay_cells_max > 0} {
    lappend insertions [list $key $ends $before $gained $need]
    continue
  }
  if {$gained < $need && $side eq "setup" && $register ne "" && $skew_cells_max > 0} {
    lappend skews [list $key $ends $before $gained $need $register]
    continue
  }
  lappend fixes [format "%s %s to %s: %.2f of %.2f ps" $side $start $end $gained $need]
  if {$gained < $need} {
    lappend short [format "%s %s to %s (%.2f of %.2f ps)" $side $start $end $gained $need]
  }
}

# Delay buffers for the hold paths that swaps could not mend. Each goes
# ahead of the path's last pin in the top, beside that pin's driver.
set added 0
set changed 0
set touched {}
set violations 0
file delete -force $out/5_6_flat_congestion.rpt
# the largest distance in ps of a register clock pin's arrival from the mean
# of the top's registers, over the corners
proc clock_offset {pin} {
  set offset 0.0
  foreach clock [list core_clk] {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} {
      continue
    }
    dict for {corner time} [dict get $arrivals $clock] {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]) * 1e12)}]
    }
  }
  return $offset
}

# least hold slack in ps at a register's inputs other than its clock
proc input_hold_slack {register} {
  set least 1e9
  foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set least [expr {min($least, [pin_slack $pin min])}]
  }
  return $least
}

# Hold for a register whose clock came later: a delay buffer ahead of the
# last input pin, on the worst hold path into it, that has the setup slack
# for it in this session's reading and lies on none of the listed setup
# paths (avoid), whose slack flat timing reads lower. Returns the buffer's name, or "" where no pin has the room.
proc mend_skew_hold {block register number avoid} {
  set path [lindex [find_timing_paths -to [get_cells $register] -path_delay min -corner ff] 0]
  if {$path eq ""} {
    return ""
  }
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]] > 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_partition [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]] || \
        [get_full_name $pin] in $avoid} {
      continue
    }
    lappend candidates $pin
  }
  foreach pin [lreverse $candidates] {
    if {[pin_slack $pin max] < $::setup_keep + 20.0} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] > 0} {
      lassign [[[sta::sta_to_db_pin [lindex $driver 0]] getInst] getLocation] x y
    } else {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$::delay_cell] 0] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name flat_skew_hold_$number -net_name flat_skew_hold_net_$number]
    set name [get_full_name $buffer]
    puts [format "flat setup: %s ahead of %s for hold into %s, its setup %.2f ps" $name [get_full_name $pin] \
      $register [pin_slack [get_pins $name/A] max]]
    return $name
  }
  return ""
}

# takes out a buffer that insert_buffer put ahead of some loads
proc undo_buffer {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to take out"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set rail_cells [cells_on_stretches $block [unfed_rail_stretches $block $rail_gap_max]]
set rail_moved {{} {} {}}
if {[llength $insertions] + [llength $skews] + [dict size $rail_cells] > 0} {
  set states [cell_states $block]
  remove_fillers
  global_route -start_incremental -allow_congestion
  set rail_moved [move_off_unfed_rails $block $rail_gap_max]
  set dbu [$block getDbUnitsPerMicron]
  foreach insertion $insertions {
    lassign $insertion key ends before gained need
    lassign $key side start end
    lassign $ends from to
    set loads $to
    set count 0
    while {$gained < $need && $count < $delay_cells_max} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
      if {[llength $driver] > 0} {
        lassign [[[sta::sta_to_db_pin [lindex $driver 0]] getInst] getLocation] x y
      } else {
        # a port drives the net: beside the load pin
        set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      # insert_buffer appends a number to the names that it is given
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_cell] 0] -load_pins $loads \
        -location [list $x $y] -buffer_name flat_hold_$added -net_name flat_hold_net_$added]
      incr added
      incr count
      set buffer_name [get_full_name $buffer]
      set loads [get_pins $buffer_name/A]
      set setup_left [pin_slack [lindex $to 0] max]
      set gained [expr {[path_slack $side [list $from $to]] - $before}]
      lappend buffered $buffer_name
      puts [format "flat hold: %s ahead of %s, %s gained %.2f of %.2f ps, setup %.2f ps" $buffer_name \
        [get_full_name [lindex $to 0]] $end $gained $need $setup_left]
      if {$setup_left < $setup_keep} {
        break
      }
    }
    lappend fixes [format "%s %s to %s: %.2f of %.2f ps, %d delay cells" $side $start $end $gained $need $count]
    if {$gained < $need} {
      lappend short [format "%s %s to %s (%.2f of %.2f ps)" $side $start $end $gained $need]
    }
  }
  # Clock delay buffers for the setup paths that swaps could not mend, one
  # register at a time, for the largest remaining deficit of its paths.
  set by_register [dict create]
  foreach skew $skews {
    dict lappend by_register [lindex $skew 5] $skew
  }
  dict for {register items} $by_register {
    set clock_pin [get_pins $register/CLK]
    set loads $clock_pin
    set count 0
    set stop ""
    set avoid {}
    foreach item $items {
      lassign $item key
      lappend avoid {*}[lindex [dict get $entries $key] 1]
    }
    while {$count < $skew_cells_max} {
      set open 0
      foreach item $items {
        lassign $item key ends before gained need
        if {[path_slack setup $ends] - $before < $need} {
          set open 1
        }
      }
      if {!$open} {
        break
      }
      lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$skew_cell] 0] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name flat_skew_[llength $skew_buffers] -net_name flat_skew_net_[llength $skew_buffers]]
      set buffer_name [get_full_name $buffer]
      set hold_buffers {}
      set held [input_hold_slack $register]
      while {$held < $hold_keep && [llength $hold_buffers] < $skew_hold_max} {
        set hold_buffer [mend_skew_hold $block $register [llength $skew_hold_buffers]_[llength $hold_buffers] $avoid]
        if {$hold_buffer eq ""} {
          break
        }
        lappend hold_buffers $hold_buffer
        set held [input_hold_slack $register]
      }
      # A faster flavour of the delay cell delays the clock less, for a
      # register whose margins the first one doesn't keep.
      foreach flavour [concat [list ""] [lrange $skew_flavours 1 end]] {
        if {$flavour ne ""} {
          swap_to $buffer_name $flavour
          set held [input_hold_slack $register]
        }
        set launched [output_slack $register max]
        set offset [clock_offset $clock_pin]
        puts [format "flat setup: %s (%s) ahead of %s/CLK, launched setup %.2f ps, input hold %.2f ps, clock %.2f ps from the mean" \
          $buffer_name [get_property [get_cells $buffer_name] ref_name] $register $launched $held $offset]
        set gain_now 1
        foreach item $items {
          lassign $item key ends before gained need
          if {[path_slack setup $ends] - $before <= $gained} {
            set gain_now 0
          }
        }
        if {$launched >= $setup_keep && $held >= $hold_keep && $offset <= $skew_window && $gain_now} {
          break
        }
      }
      if {$launched < $setup_keep || $held < $hold_keep || $offset > $skew_window || !$gain_now} {
        foreach hold_buffer [lreverse $hold_buffers] {
          undo_buffer $block $hold_buffer
        }
        undo_buffer $block $buffer_name
        set stop [format "stopped at %.2f ps launched setup, %.2f ps input hold, %.2f ps from the mean%s" \
          $launched $held $offset [expr {$gain_now ? "" : ", no setup gained"}]]
        puts "flat setup: $buffer_name taken out, $stop"
        break
      }
      lappend skew_buffers $buffer_name
      lappend skew_hold_buffers {*}$hold_buffers
      incr count
      set loads [get_pins $buffer_name/A]
    }
    foreach item $items {
      lassign $item key ends before gained need
      lassign $key side start end
      set gained [expr {[path_slack setup $ends] - $before}]
      lappend fixes [format "%s %s to %s: %.2f of %.2f ps, %d clock delay cells%s" $side $start $end $gained $need \
        $count [expr {$stop eq "" ? "" : ", $stop"}]]
      if {$gained < $need} {
        lappend short [format "%s %s to %s (%.2f of %.2f ps)" $side $start $end $gained $need]
      }
    }
  }
  place_changed_cells $block $states
  release_unfed_rails $block $rail_moved
  lassign [unroute_changed_nets $block $states] changed touched
  global_route -end_incremental -allow_congestion -congestion_report_file $out/5_6_flat_congestion.rpt
  finish_congestion_report $out/5_6_flat_congestion.rpt
  file delete -force $out/5_6_flat_drc.rpt
  set violations [route_top_edit $block $out/5_6_flat.log $out/5_6_flat_drc.rpt $route_end_iteration]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_level_supplies
} else {
  finish_congestion_report $out/5_6_flat_congestion.rpt 0
}

set report [open $out/5_6_flat.rpt w]
puts $report "flat port paths    $listed listed under $margin ps, [dict size $entries] distinct ([llength $::env(FLOW_FLAT_LISTS)] lists)"
foreach fix $fixes {
  puts $report "  $fix"
}
puts $report "cells swapped      [llength $swapped] to another flavour ([join $swapped {, }])"
puts $report "delay cells        $added ([join $buffered {, }])"
puts $report "clock delay cells  [llength $skew_buffers] ([join $skew_buffers {, }])"
puts $report "their hold cells   [llength $skew_hold_buffers] ([join $skew_hold_buffers {, }])"
lassign [unfed_rail_report $rail_moved] rail_lines rail_names
puts $report "unfed rails        [llength $rail_lines] ([join $rail_lines {; }])"
puts $report "cells moved off    [llength $rail_names] ([join $rail_names {, }])"
puts $report "cells changed      $changed, nets rerouted [llength [dict keys $touched]]"
puts $report "router violations  $violations"
puts $report "short of the deficit [llength $short] [join $short {; }]"
puts $report "before             setup [ns $before_setup] ns (ss), hold [ns $before_hold] ns (ff), flow's reading"
puts $report "after              setup [ns [sta::worst_slack -corner ss -max]] ns (ss), hold [ns [sta::worst_slack -corner ff -min]] ns (ff), flow's reading"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/5_6_flat.rpt]

write_db $out/5_6_flat.odb
