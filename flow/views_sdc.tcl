# One corner a session, because the port budgets count from the register
# nearest the mean clock arrival, which the constraints pick at each corner.
set corners [dict get {SS slow FF fast} $::env(TPF_CORNER)]
source flow/common.tcl
set mode $::env(TPF_MODE)

read_db $build/final.odb
read_spef $build/views/tpf.spef

set clock_tree_built 1
read_constraints constraints/$mode.sdc

write_sdc -no_timestamp $build/views/tpf_${mode}_$::env(TPF_CORNER).sdc
