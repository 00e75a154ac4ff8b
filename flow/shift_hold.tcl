set ::corners {slow fast}
source flow/common.tcl
read_db $build/repaired.odb
set ::clock_tree_built 1
stage_settings constraints/shift.sdc
source flow/correlation.tcl
correlate_wire_rc

# shift hold at both corners
# scan_en is freed and timed as an input, as in the scan stage, because the
# timer passes no edge through a clock gate whose SE is held at 1.
unset_case_analysis [get_ports scan_en]
set_input_delay 4000 -clock scan_clk [get_ports scan_en]
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
write_db $build/repaired.odb
