# A database spoiled two ways for the scan shift check, which must fail on
# its netlist: the last flop of chain 2 has its scan input tied low, which
# cuts the chain, and the last flop of chain 5 has its scan enable tied low,
# which leaves the chain whole but makes it capture D in shift.
read_db $::env(TPF_CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc last_flop {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set driver [[$net getFirstOutput] getInst]
  while {![string match SDFH* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm D]
    }
    set driver [[[$input getNet] getFirstOutput] getInst]
  }
  return $driver
}

set low [odb::dbNet_create $block scan_bad_low]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_bad_tie]
[$tie findITerm L] connect $low

set cut [last_flop 2]
[$cut findITerm SI] disconnect
[$cut findITerm SI] connect $low
puts "chain 2, scan input tied low: [$cut getName]"

set held [last_flop 5]
[$held findITerm SE] disconnect
[$held findITerm SE] connect $low
puts "chain 5, scan enable tied low: [$held getName]"

write_verilog $::env(TPF_CHECK_DIR)/scan_bad.v
