# Bad database for the floorplan check: the first macro turned a quarter
read_db $::env(FLOW_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus LOCKED
    break
  }
}
write_db $::env(FLOW_BAD_DB)
