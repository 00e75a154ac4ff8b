set ::corners {slow fast}
source flow/common.tcl

# global route of the repaired placement, in the session that this stage
# starts below
if {[info exists ::env(TPF_SHIFT_PLACED)]} {
  read_db $::env(TPF_SHIFT_PLACED)
  set ::clock_tree_built 1
  stage_settings constraints/shift.sdc
  global_route -congestion_iterations 100 -congestion_report_file $build/congestion_shift.rpt -verbose
  write_db $build/grouted.odb
  exit
}

read_db $build/grouted.odb
set ::clock_tree_built 1
stage_settings constraints/shift.sdc
source flow/correlation.tcl
correlate_wire_rc

# shift hold at both corners on global route parasitics
# The functional repair of the global route stage resizes cells on paths that
# shift also times from and to the ports, and in run R5 shift hold after
# routing read -14 ps at FF from mc_dq_level into D pins and -24 ps at the
# output mesh_miss_ready, where the placement stage had left +1.6 ps. In run
# R6 this stage repaired hold against budgets 15 ps tighter than sign-off's
# to +3 ps, and extraction of the routed database, before the ECO stage,
# read -3.0 ps at FF from mc_rd_valid into u_scheduler/return_valid: 21 ps
# were lost from the global route to extraction. The functional inputs'
# and outputs' hold budgets are therefore taken 30 ps tighter here. scan_en is freed and
# timed as an input as in flow/shift_hold.tcl.
set reference [lindex [array get ::clock_arrival::chosen scan_clk,*] 1]
if {$reference eq ""} {
  error "no reference pin of scan_clk from constraints/shift.sdc"
}
set inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk_mc clk_mesh clk_fab scan_clk scan_en test_mode} || [string match scan_in* $name]} continue
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if {[string match scan_out* [get_name $port]]} continue
  lappend outputs $port
}
puts "shift hold budgets tightened by 30 ps at [llength $inputs] inputs and [llength $outputs] outputs"
set_input_delay -clock scan_clk -reference_pin $reference -min -30 $inputs
set_output_delay -clock scan_clk -reference_pin $reference -min -30 $outputs
unset_case_analysis [get_ports scan_en]
set_input_delay 4000 -clock scan_clk [get_ports scan_en]

global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 3 -max_buffer_percent 2
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
detailed_placement
check_placement -verbose

# The incremental global route stopped here with GRT-0183 (heap underflow in
# 3D maze routing) on a net between two hold buffers in run R6, so the new
# placement is routed again whole, in an openroad session of its own.
set placed $build/groute_shift_placed.odb
write_db $placed
set ::env(TPF_SHIFT_PLACED) $placed
exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $build/groute_shift_route.log [info script] >@ stdout 2>@ stderr
unset ::env(TPF_SHIFT_PLACED)
file delete $placed
