# Bad database for the top floorplan check: the east tile moved east, so
# that the channel west of it is 14 um wide
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bgs_tile"} {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  }
}
set tiles [lsort -integer -index 1 $tiles]
set west [lindex $tiles end-1 0]
set east [lindex $tiles end 0]
lassign [$east getLocation] x y
set shift [expr {[[$west getBBox] xMax] + 14 * $dbu - [[$east getBBox] xMin]}]
$east setPlacementStatus PLACED
$east setLocation [expr {$x + $shift}] $y
$east setPlacementStatus LOCKED
puts "[$east getName] moved [expr {double($shift) / $dbu}] um east"
write_db $::env(FLOW_BAD_DB)
