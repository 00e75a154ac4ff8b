# A routed database spoiled for the wire check of flow/eco.tcl, which must
# stop on it before any repair: the hold buffer on mc_rd_data[296] is moved
# two rows up under its old wires, and the wire of the first net of the index
# cache's read data is removed. Run the stage with TPF_BUILD at the folder
# this writes.
read_db $::env(TPF_BUILD)/routed.odb
set block [ord::get_db_block]

set port [[$block findBTerm {mc_rd_data[296]}] getNet]
foreach iterm [$port getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  puts "moved: [$inst getName]"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set net [[$inst findITerm {rd_out[0]}] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "unrouted: [$net getName]"
  }
}

file mkdir $::env(TPF_BUILD)/eco_open
write_db $::env(TPF_BUILD)/eco_open/routed.odb
