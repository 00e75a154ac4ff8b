set ::corners {slow fast}
source flow/common.tcl
read_db $build/repaired.odb
set ::clock_tree_built 1
stage_settings constraints/func.sdc
source flow/correlation.tcl
correlate_wire_rc
set block [ord::get_db_block]

# global route
# Clock nets above the leaves keep to M5 and M6 at double width and spacing.
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_insertion

# repair against global route parasitics, rerouting only what changed
# Slew and capacitance keep 10% in hand, for the long nets whose extracted
# slew read up to 1.18 times the estimate in run R5 even where the wire RC
# correlation (flow/correlation.tcl) holds on the median; setup keeps 10 ps.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_insertion
write_db $build/grouted.odb

