source flow/common.tcl
read_db $build/scan.odb
stage_settings constraints/func.sdc

# scan ports are cut in functional mode and timed by the shift check of the scan stage
check_constraints {scan_out* */SI}

# global placement, from the spread that scan stitching used
global_placement -skip_initial_place -timing_driven -density 0.65

# electrical repair
estimate_parasitics -placement
repair_design
report_design_area

# legal placement
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_tns

write_db $build/placed.odb
