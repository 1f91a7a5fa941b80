# Routing layers of the signal wires in a database, for the floorplan checks

# Returns the number of routed signal nets, the layers that carry their
# segments, and a fault for every net with a segment outside the levels
# from bottom to top or a via above top. A via down to M1 is how a wire
# reaches a cell pin, so only segments and patches count as routing.
proc wire_layers {block bottom top} {
  set decoder [odb::dbWireDecoder]
  set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set vias [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
  set routed 0
  array set used {}
  set faults {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set outside {}
    set at_point 0
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $path_starts} {
        set at_point 0
        continue
      }

      # a point reached from another point, or a patch, is a segment
      if {($op in $points && $at_point) || $op == $odb::dbWireDecoder_RECT} {
        set layer [$decoder getLayer]
        set level [$layer getRoutingLevel]
        if {$level < $bottom || $level > $top} {
          lappend outside [$layer getName]
        }
        set used([$layer getName]) 1
      }

      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      }
      if {$op in $vias && [$layer getRoutingLevel] > $top} {
        lappend outside [$layer getName]
      }

      if {$op in $points || $op in $vias || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT} {
        set at_point 1
      }
    }
    if {[llength $outside] > 0} {
      lappend faults "[$net getName] on [join [lsort -unique $outside] {, }]"
    }
  }
  return [list $routed [lsort -dictionary [array names used]] $faults]
}
