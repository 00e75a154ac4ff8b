set ::corners {slow fast}
source flow/common.tcl
read_db $build/schedule.odb

# the constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
stage_settings constraints/func.sdc
source flow/correlation.tcl
correlate_wire_rc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# setup, then hold at both corners
# Delay cells are allowed for hold alone. Each repair is held to the legal
# placement before the next.
source flow/test_nets.tcl
# Setup is repaired with the 60 ps that global routing took from the worst
# placement paths (long nets between the cache and the replay engine).
repair_timing -setup -setup_margin 60 -repair_tns 100 -max_passes 6
detailed_placement
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

# scan chains
# Shift runs every chain on the functional tree behind its mux, so freeing
# scan_en exposes the chain links to the same clocks for hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/repaired.odb
