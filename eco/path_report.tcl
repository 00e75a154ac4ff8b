# release 1.0's worst setup path, read again on a database with its extraction
set ::corners {slow}
source flow/common.tcl
read_db $::env(ECO1_PATH_ODB)
set ::clock_tree_built 1
stage_settings constraints/func.sdc
# the given extraction, the placement estimate, or an extraction made here
set spef [expr {[info exists ::env(ECO1_PATH_SPEF)] ? $::env(ECO1_PATH_SPEF) : ""}]
if {$spef eq "placement"} {
  estimate_parasitics -placement
} elseif {$spef ne ""} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

proc register {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}
set from [register {u_cache\\/chain_result_valid$*}]
set to [register {u_replay\\/g_line\\\[1\\\].u_line\\/offset\\\[3\\\]$*}]
report_checks -from [get_pins $from/CLK] -to [get_pins $to/D] -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew} -format full_clock_expanded
report_tns
report_worst_slack -max
