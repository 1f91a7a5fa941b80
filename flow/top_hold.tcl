# Hold at the top's inputs as sign-off times it, mended by threshold swaps
#
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), chosen when the SDC is read. The flow reads it with
# SS and FF loaded together, and sign-off in a session for each corner,
# where it can pick another register, and extracts with the vias'
# resistance, which the flow's extraction leaves out: on the top of
# cf8ab45 sign-off's
# FF reference (g_tile_stage[0].u_done_stage.q) was clocked 16 ps before
# the flow's (g_tile_stage[0].u_refill_stage.q[0]), and two input paths that
# the flow had at +7 ps of hold missed by 4.9 and 1.2 ps at FF
# (slice_in_valid into u_east_edge.pixels_left[7], slice_out_ready into
# u_east_edge.u_fifo.count[3]), one by 1.0 ps at TT.
#
# With FLOW_HOLD_CORNER (ff or tt) and FLOW_HOLD_MODE (func or shift) set,
# this script reads the database as sign-off does, with that one corner
# and mode loaded and the vias' resistance in
# its extraction, and lists the hold paths from
# the inputs under hold_list_margin ps: slack and data-path cells. Without
# them, it reads every list, and on each listed path swaps SLVT cells to
# LVT, then LVT cells to RVT, from the endpoint backwards, one at a time,
# keeping a swap only while every setup path through the cell keeps
# hold_setup_keep ps at SS, and last the endpoint register's flavour,
# until the path's hold slack at FF has gained its deficit. The two
# flavours share their footprint and pins, so nothing moves and no wire
# changes.
#
# Last, where a path is still short, the buffer that drives the endpoint
# register's clock pin goes to a faster threshold (RVT to LVT, LVT to
# SLVT), which clocks that register and the buffer's other registers a
# little earlier, while every register under it keeps hold_setup_keep ps of
# setup at its data pins and hold_keep ps of hold at its outputs. Its
# footprint and pins stay too. Data-path cells that other paths share are
# bound by those paths' setup: on the top of 037b2c3 sign-off read the hold
# from slice_in_valid into u_east_edge.pixels_left[7] at -1.3 ps, and the
# swaps that would mend it left flat timing 7 ps short of setup at SS on
# pixels_left[4] through the same cells.
#
# FLOW_HOLD_FROM names the database (with its .spef) and FLOW_HOLD_TO the
# result (.odb, .v and .rpt). The top runs it twice (top.mk): as 5_6_hold
# ahead of flat timing's lists (top_flat.tcl), and as 5_6_fix on the flat
# fix stage's routed result, since that route moves other wires too.
source $::env(FLOW_ROOT)/flow/level.tcl

set hold_list_margin 3.0
set hold_setup_keep 5.0
set hold_keep 5.0
set from $::env(FLOW_HOLD_FROM)

read_db $out/$from.odb

if {[info exists ::env(FLOW_HOLD_CORNER)]} {
  set corner $::env(FLOW_HOLD_CORNER)
  set mode $::env(FLOW_HOLD_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set key [string toupper $corner]
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $corner_libs(ss) $rvt_libs(ss)] {
    read_liberty [string map [list _SS_ _${key}_] $lib]
  }
  foreach master $macro_masters {
    read_liberty [macro_lib $master]
  }
  foreach partition $partitions {
    read_liberty $view_dir($partition)/${partition}_$key.lib
  }
  set_flow_derates
  set ::clock_tree_built 1
  # Sign-off extracts afresh with the vias' resistance, which the flow's
  # extraction leaves at 0; so does this session (in memory only: the
  # database is not written in this mode). The values are the platform's
  # set_layer_rc -via figures, in ohms.
  set channel [open $platform_dir/setRC.tcl]
  foreach {match layer resistance} [regexp -all -inline -line \
    {^set_layer_rc -via (V\d+) -resistance (\S+)} [read $channel]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  close $channel
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/${from}_hold_${mode}_$corner.spef
  read_spef $out/${from}_hold_${mode}_$corner.spef
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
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
  set rows {}
  foreach path [find_timing_paths -from $inputs -path_delay min -slack_max $hold_list_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
    # the data path's cells in order, the endpoint's register aside
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]] == 0} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $name} {
          lappend cells $name
        }
      }
    }
    lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [lrange $cells 0 end-1] [get_full_name [get_property $path startpoint]]]
  }
  set channel [open $out/${from}_hold_${mode}_$corner.txt w]
  foreach row $rows {
    puts $channel $row
  }
  close $channel
  puts "hold at $key in $mode as sign-off reads it: [llength $rows] input paths under $hold_list_margin ps"
  foreach row $rows {
    puts [format "  %s %.2f ps" [lindex $row 0] [lindex $row 1]]
  }
  exit
}

read_level_timing_views
set_flow_derates
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use
foreach corner {ss ff} {
  read_spef -corner $corner $out/$from.spef
}
set block [ord::get_db_block]
set to $::env(FLOW_HOLD_TO)

# worst deficit of each endpoint over both lists, with its path's cells
set deficits [dict create]
foreach list [glob $out/${from}_hold_*_*.txt] {
  set channel [open $list]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line endpoint slack cells start
    set need [expr {$hold_list_margin - $slack}]
    if {![dict exists $deficits $endpoint] || [lindex [dict get $deficits $endpoint] 0] < $need} {
      dict set deficits $endpoint [list $need $cells $start]
    }
  }
  close $channel
}

# hold slack at FF of the listed path, in the flow's reading: its change
# is the change of the path's delay
proc path_hold {start endpoint} {
  set from [get_ports -quiet $start]
  if {[llength $from] == 0} {
    set from [get_pins $start]
  }
  set path [lindex [find_timing_paths -from $from -to [get_pins $endpoint] -path_delay min -corner ff] 0]
  return [get_property $path slack]
}

proc output_setup {inst_name} {
  set least 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set least [expr {min($least, [get_property $pin slack_max])}]
  }
  return $least
}

# the buffer that drives a register's clock pin, if a buffer does
proc clock_pin_buffer {flop_name} {
  set clock_pins [get_pins -quiet $flop_name/CLK]
  if {[llength $clock_pins] == 0} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clock_pins] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $drivers]
  if {![regexp {^BUF} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_full_name $cell]
}

# the registers that a clock buffer drives, or none if it drives anything
# else (a clock gate, a buffer, a partition), which this step leaves alone
proc buffer_registers {buffer_name} {
  set registers {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer_name/Y]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      return {}
    }
    lappend registers [get_full_name $cell]
  }
  return $registers
}

# least setup in ps at the registers' data pins (SS) and least hold at
# their outputs (FF), in this session's reading
proc register_margins {registers} {
  set least_setup 1e9
  set least_hold 1e9
  foreach name $registers {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[regexp {/CLK$} [get_full_name $pin]]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set least_setup [expr {min($least_setup, $slack)}]
      }
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set least_hold [expr {min($least_hold, $slack)}]
      }
    }
  }
  return [list $least_setup $least_hold]
}

set swapped {}
set short {}
dict for {endpoint entry} $deficits {
  lassign $entry need cells start_point
  set start [path_hold $start_point $endpoint]
  set gained 0.0
  # SLVT to LVT first, then LVT to RVT, which the flow keeps for clock
  # gates and port drivers and allows here for delay alone
  foreach {from_vt to_vt} {SL L L R} {
    foreach name [lreverse $cells] {
      if {$gained >= $need} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp "^(.*)_ASAP7_75t_${from_vt}\$" $master -> stem] || [regexp {^(DFF|SDF|ICG)} $stem]} {
        continue
      }
      set target ${stem}_ASAP7_75t_$to_vt
      set target_cells [get_lib_cells -quiet */$target]
      if {[llength $target_cells] == 0 || ($to_vt ne "R" && [get_property [lindex $target_cells 0] dont_use])} {
        continue
      }
      replace_cell [get_cells $name] [lindex $target_cells 0]
      if {[output_setup $name] < $hold_setup_keep} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        puts "hold swap: $name kept at $master (setup)"
        continue
      }
      set gained [expr {[path_hold $start_point $endpoint] - $start}]
      lappend swapped $name
      puts [format "hold swap: %s %s to %s, %s gained %.2f of %.2f ps" $name $master $target $endpoint $gained $need]
    }
  }
  # Then the endpoint's own register, in the flavour of the same size whose
  # hold requirement suits the path best (on the top of cf8ab45,
  # pixels_left[7] as SDFHx2 SLVT: 1.6 ps more hold slack, and 4 ps more
  # setup slack at its D, than LVT), while its D and its outputs keep
  # hold_setup_keep ps of setup.
  set flop [get_cells -of_objects [get_pins $endpoint]]
  set flop_name [get_full_name $flop]
  set flop_master [get_property $flop ref_name]
  if {$gained < $need && [regexp {^((DFF|SDF)\S*)_ASAP7_75t_(L|SL|R)$} $flop_master -> stem]} {
    set best $flop_master
    set best_gain $gained
    foreach vt {SL L R} {
      set target_cells [get_lib_cells -quiet */${stem}_ASAP7_75t_$vt]
      if {[llength $target_cells] == 0 || "${stem}_ASAP7_75t_$vt" eq $flop_master} {
        continue
      }
      replace_cell $flop [lindex $target_cells 0]
      set setup_left [expr {min([get_property [get_pins $endpoint] slack_max], [output_setup $flop_name])}]
      set now [expr {[path_hold $start_point $endpoint] - $start}]
      if {$setup_left >= $hold_setup_keep && $now > $best_gain} {
        set best ${stem}_ASAP7_75t_$vt
        set best_gain $now
      }
    }
    replace_cell $flop [lindex [get_lib_cells */$best] 0]
    if {$best ne $flop_master} {
      set gained $best_gain
      lappend swapped $flop_name
      puts [format "hold swap: %s %s to %s, %s gained %.2f of %.2f ps" $flop_name $flop_master $best $endpoint $gained $need]
    }
  }
  # Then the buffer on the register's clock pin, one threshold faster at a
  # time, while every register under it keeps its margins.
  if {$gained < $need} {
    set clock_buffer [clock_pin_buffer $flop_name]
    set registers [expr {$clock_buffer eq "" ? {} : [buffer_registers $clock_buffer]}]
    if {[llength $registers] > 0} {
      foreach {from_vt to_vt} {R L L SL} {
        if {$gained >= $need} {
          break
        }
        set master [get_property [get_cells $clock_buffer] ref_name]
        if {![regexp "^(.*)_ASAP7_75t_${from_vt}\$" $master -> stem]} {
          continue
        }
        set target_cells [get_lib_cells -quiet */${stem}_ASAP7_75t_$to_vt]
        if {[llength $target_cells] == 0 || [get_property [lindex $target_cells 0] dont_use]} {
          continue
        }
        replace_cell [get_cells $clock_buffer] [lindex $target_cells 0]
        lassign [register_margins $registers] least_setup least_hold
        set now [expr {[path_hold $start_point $endpoint] - $start}]
        if {$least_setup < $hold_setup_keep || $least_hold < $hold_keep || $now <= $gained} {
          replace_cell [get_cells $clock_buffer] [lindex [get_lib_cells */$master] 0]
          puts [format "hold clock: %s kept at %s (setup %.2f, hold %.2f, gain %.2f ps)" \
            $clock_buffer $master $least_setup $least_hold $now]
          break
        }
        set gained $now
        lappend swapped $clock_buffer
        puts [format "hold clock: %s %s to %s%s, %s gained %.2f of %.2f ps; its %d registers keep setup %.2f, hold %.2f ps" \
          $clock_buffer $master ${stem}_ASAP7_75t_ $to_vt $endpoint $gained $need [llength $registers] $least_setup $least_hold]
      }
    }
  }
  if {$gained < $need} {
    lappend short [format "%s (%.2f of %.2f ps)" $endpoint $gained $need]
  }
}

proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
set report [open $out/$to.rpt w]
puts $report "input hold paths   [dict size $deficits] under $hold_list_margin ps at FF or TT as sign-off reads them"
puts $report "cells swapped      [llength $swapped] to another flavour ([join $swapped {, }])"
puts $report "short of the deficit [llength $short] [join $short {; }]"
puts $report "after              setup [ns [sta::worst_slack -corner ss -max]] ns (ss), hold [ns [sta::worst_slack -corner ff -min]] ns (ff), flow's reading"
close $report
puts [exec cat $out/$to.rpt]

write_db $out/$to.odb
write_verilog $out/$to.v
