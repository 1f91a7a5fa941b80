# Bad database for the top floorplan check: the splat stream pins moved
# from the west edge to the same heights on the east edge
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match splat_* [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set x [expr {double([$die xMax]) / $dbu - $width / 2}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  incr moved
}
puts "$moved splat pins moved to the east edge"
write_db $::env(FLOW_BAD_DB)
