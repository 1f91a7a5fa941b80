# Pin placement by group and edge, shared by the floorplan and placement

# Ports of a pin group, by name pattern
proc pin_group_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc place_level_pins {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  array set side {north top south bottom west left east right}

  # Ports in no group would be placed anywhere: refuse them.
  set grouped {}
  foreach group $::pin_groups {
    lappend grouped {*}[pin_group_ports $block [lindex $group 3]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $grouped [$bterm getName]] < 0} {
      error "port [$bterm getName] is in no pin group"
    }
  }

  foreach group $::pin_groups {
    lassign $group edge from to patterns
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set start [format %.3f [expr {$from * $length}]]
    set end [format %.3f [expr {$to * $length}]]
    set_io_pin_constraint -pin_names [pin_group_ports $block $patterns] \
      -region $side($edge):$start-$end
  }

  # No pin in front of a macro that stands at the core edge
  set core [$block getCoreArea]
  set excludes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set reach [expr {round(($::macro_halo + 0.5) * $dbu)}]
    set x1 [format %.3f [expr {double([$box xMin]) / $dbu - $::macro_halo}]]
    set x2 [format %.3f [expr {double([$box xMax]) / $dbu + $::macro_halo}]]
    set y1 [format %.3f [expr {double([$box yMin]) / $dbu - $::macro_halo}]]
    set y2 [format %.3f [expr {double([$box yMax]) / $dbu + $::macro_halo}]]
    if {[$box yMax] >= [$core yMax] - $reach} {
      lappend excludes -exclude top:$x1-$x2
    }
    if {[$box yMin] <= [$core yMin] + $reach} {
      lappend excludes -exclude bottom:$x1-$x2
    }
    if {[$box xMin] <= [$core xMin] + $reach} {
      lappend excludes -exclude left:$y1-$y2
    }
    if {[$box xMax] >= [$core xMax] - $reach} {
      lappend excludes -exclude right:$y1-$y2
    }
  }

  # Nor on an M5 strap that runs out to the die edge
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        set x1 [format %.3f [expr {double([$wire xMin]) / $dbu - 0.1}]]
        set x2 [format %.3f [expr {double([$wire xMax]) / $dbu + 0.1}]]
        if {[$wire yMin] <= [$die yMin]} {
          lappend excludes -exclude bottom:$x1-$x2
        }
        if {[$wire yMax] >= [$die yMax]} {
          lappend excludes -exclude top:$x1-$x2
        }
      }
    }
  }

  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    {*}$excludes {*}$args
}
