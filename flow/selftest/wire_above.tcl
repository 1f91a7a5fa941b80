# Bad database for the top floorplan check: a routed wire on M8 for the
# first splat input, 10 um long from its pin
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm splat_valid]
set box [[lindex [$bterm getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$bterm getNet]]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint [$box xMax] $y
$encoder addPoint [expr {[$box xMax] + 10 * $dbu}] $y
$encoder end
write_db $::env(FLOW_BAD_DB)
