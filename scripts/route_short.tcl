# A copy of a routed database with one fault for the router's DRC: a net of
# its own with a 20 um Metal2 wire across the middle of the core, over the
# signal wires there.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [odb::dbNet_create $block drc_test_short]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
write_db $::env(FAULT_DATABASE)
