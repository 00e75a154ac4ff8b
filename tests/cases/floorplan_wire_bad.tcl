# A placed database with one signal net wired up to M8, which the floorplan
# check must fail: a segment on M7 from the mesh_miss_valid pin, a via up
# and a segment on M8.
read_db $::env(TPF_BUILD)/placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set bterm [$block findBTerm mesh_miss_valid]
set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [$pin yMin]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$bterm getNet]]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - 2000}]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + 2000}] [expr {$y - 2000}]
$encoder end

write_db $::env(TPF_BUILD)/floorplan_wire_bad.odb
