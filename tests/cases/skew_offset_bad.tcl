# A database with one offset buffer that records its offset and its slack
# before, but no cause. The skew schedule must fail on it.
read_db $::env(TPF_CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# the clock pin of the mc_pf_valid register
set net [[$block findBTerm mc_pf_valid] getNet]
set driver [[$net getFirstOutput] getInst]
while {![string match SDFH* [[$driver getMaster] getName]]} {
  set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}
set clock_pin [$driver findITerm CLK]
set clock_net [$clock_pin getNet]

set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] offset_case_pf_valid]
lassign [$driver getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
$clock_pin disconnect
[$buffer findITerm A] connect $clock_net
set offset_net [odb::dbNet_create $block offset_case_pf_valid_net]
$offset_net setSigType CLOCK
[$buffer findITerm Y] connect $offset_net
$clock_pin connect $offset_net
odb::dbStringProperty_create $buffer tpf_offset_ps 20
odb::dbStringProperty_create $buffer tpf_slack_before_ps -12
puts "offset buffer without a cause on [$driver getName]"

write_db $::env(TPF_CHECK_DIR)/skew_offset_bad.odb
