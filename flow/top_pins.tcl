# Top-level pin placement by group and edge

# pin_group_ports comes from the partition flow
source $::env(FLOW_ROOT)/flow/pins.tcl

proc place_top_pins {args} {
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

  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$args
}
