# A placed database spoiled four ways for the floorplan check, which must
# fail on it: the index cache turned to R0, a mesh pin moved to the south
# edge, one chain cut, and a row put back inside a halo.
read_db $::env(TPF_BUILD)/placed.odb
set block [ord::get_db_block]

set index [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_2048x39" ? $inst : [continue]}}] 0]
$index setPlacementStatus PLACED
$index setOrient R0

place_pin -pin_name mesh_miss_valid -layer M5 -location {40.0 0} -pin_size {0.024 0.4} -force_to_die_boundary

set scan_out [$block findBTerm {scan_out[3]}]
$scan_out disconnect

set box [$index getBBox]
odb::dbRow_create $block halo_row [[lindex [$block getRows] 0] getSite] \
  [expr {[$box xMin] - 2000}] [expr {[$box yMin] + 27000}] R0 HORIZONTAL 10 54

write_db $::env(TPF_BUILD)/floorplan_bad.odb
