# A database with three chain ends spoiled for the scan shift check, which
# must fail on its netlist: chain 1 loses its lockup latch and scan_out[1]
# comes from the last flop, chain 3's latch has its clock tied high so that
# it never opens, and chain 4's latch is swapped for one transparent while
# the clock is high, which passes the bit on the rising edge.
read_db $::env(TPF_CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc end_latch {index} {
  set driver [[[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
  set inst [$driver getInst]
  while {![string match DLL* [[$inst getMaster] getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

set bypassed [end_latch 1]
set input [[$bypassed findITerm D] getNet]
set output [[$bypassed findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
foreach bterm [$output getBTerms] {
  $bterm disconnect
  $bterm connect $input
}
odb::dbInst_destroy $bypassed
puts "chain 1, lockup latch removed"

set high [odb::dbNet_create $block scan_end_bad_high]
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] scan_end_bad_tie]
[$tie findITerm H] connect $high
set closed [end_latch 3]
[$closed findITerm CLK] disconnect
[$closed findITerm CLK] connect $high
puts "chain 3, latch clock tied high: [$closed getName]"

set swapped [end_latch 4]
$swapped swapMaster [$db findMaster DHLx1_ASAP7_75t_L]
puts "chain 4, latch transparent while the clock is high: [$swapped getName]"

write_verilog $::env(TPF_CHECK_DIR)/scan_end_bad.v
