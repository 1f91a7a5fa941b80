# Cells off the stretches of the top's rails that the grid does not reach
#
# The top's M5 straps stop at each partition with its halo, and a rail that
# runs beside a partition is fed only where an M5 strap crosses it. The
# first row above each tile of the top of 868eda6 has its VDD rail (M1 and
# M2 at y 141.75 um) just below the straps' ends (142.27 um): above u_tile1
# and u_tile2 it is fed only from beyond the tiles' edges, about 130 um
# apart, and sign-off read 4.51% VDD drop on it at clkbuf_3_5_1_core_clk
# (limit 2.2%), where every other rail read 1.8% or less
# (runs/16_start_core_reset.rst). The cells on such a stretch move to rows
# that are fed, the stretch is kept free while they are legalized, and only
# fillers and tap cells stay on it.
#
# A rail is fed at each via from its M2 to the layer above. A stretch is
# unfed where two feeds, or a feed and the rail's end, lie more than
# rail_gap_max apart; the straps' pitch is 5.4 um.
set rail_gap_max 20.0

# Returns a list of {net y x1 x2 row_low row_high}, in microns: each unfed
# stretch with the rows whose cells sit on it.
proc unfed_rail_stretches {block gap_max} {
  set dbu [$block getDbUnitsPerMicron]
  set stretches {}
  foreach net_name {VDD VSS} {
    set rails [dict create]
    set feeds [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M2"} {
            dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
      }
    }
    dict for {y segments} $rails {
      set points [expr {[dict exists $feeds $y] ? [lsort -integer [dict get $feeds $y]] : {}}]
      foreach segment $segments {
        lassign $segment x1 x2
        set along {}
        foreach x $points {
          if {$x >= $x1 && $x <= $x2} {
            lappend along $x
          }
        }
        # ends of the rail count at half the gap: a stub is fed from one side
        set last $x1
        set last_is_feed 0
        foreach x [concat $along [list $x2]] {
          set is_feed [expr {$x != $x2 || [lsearch -exact $along $x] >= 0}]
          set gap [expr {double($x - $last) / $dbu}]
          set limit [expr {($last_is_feed && $is_feed) ? $gap_max : $gap_max / 2.0}]
          if {$gap > $limit && $x > $last} {
            lappend stretches [list $net_name [expr {double($y) / $dbu}] \
              [expr {double($last) / $dbu}] [expr {double($x) / $dbu}]]
          }
          set last $x
          set last_is_feed $is_feed
        }
      }
    }
  }
  return $stretches
}

# Standard cells with a supply pin on a stretch: their bottom or top edge
# lies on the rail and they overlap it along x. Tap cells stay; fillers are
# out while this runs.
proc cells_on_stretches {block stretches} {
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED} || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach stretch $stretches {
      lassign $stretch net y x1 x2
      set rail [expr {round($y * $dbu)}]
      if {([$box yMin] == $rail || [$box yMax] == $rail) && \
          [$box xMax] > round($x1 * $dbu) && [$box xMin] < round($x2 * $dbu)} {
        dict set cells [$inst getName] $stretch
      }
    }
  }
  return $cells
}

# Moves the cells on unfed stretches to the nearest rows clear of them and
# legalizes them with every other cell locked, the stretches' rows blocked
# meanwhile. BEFORE holds every cell's master and location from before the
# stage's edits (cell_states), so that the stage's route takes up the moved
# cells' nets. Returns {stretches moved}.
proc move_off_unfed_rails {block gap_max} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height 0
  foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    break
  }
  set stretches [unfed_rail_stretches $block $gap_max]
  set cells [cells_on_stretches $block $stretches]
  set blockages {}
  foreach stretch $stretches {
    lassign $stretch net y x1 x2
    set rail [expr {round($y * $dbu)}]
    lappend blockages [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {$rail - $row_height}] \
      [expr {round($x2 * $dbu)}] [expr {$rail + $row_height}]]
  }
  # Each cell goes two rows up or down, away from its rail, keeping its
  # orientation (rows alternate in pairs), and detailed placement finds it
  # the nearest free sites outside the blocked rows.
  dict for {name stretch} $cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set rail [expr {round([lindex $stretch 1] * $dbu)}]
    set step [expr {$y >= $rail ? 2 * $row_height : -2 * $row_height}]
    $inst setLocation $x [expr {$y + $step}]
    $inst setPlacementStatus PLACED
  }
  return [list $stretches [dict keys $cells] $blockages]
}

# After legalization: the blockages go, and each moved cell is checked off
# the stretches.
proc release_unfed_rails {block moved} {
  lassign $moved stretches names blockages
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set left [dict keys [cells_on_stretches $block $stretches]]
  if {[llength $left] > 0} {
    error "cells still on unfed rail stretches after legalization: [join $left {, }]"
  }
}

# report lines
proc unfed_rail_report {moved} {
  lassign $moved stretches names
  set lines {}
  foreach stretch $stretches {
    lassign $stretch net y x1 x2
    lappend lines [format "%s rail at y %.3f, x %.3f to %.3f (%.1f um unfed)" $net $y $x1 $x2 [expr {$x2 - $x1}]]
  }
  return [list $lines $names]
}
