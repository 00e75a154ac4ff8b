# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output. The macros' typical views are read at either corner.
set corners [dict get {SS slow FF fast} $::env(TPF_CORNER)]
source flow/common.tcl
set library tpf_$::env(TPF_CORNER)

read_db $build/final.odb
read_spef $build/views/tpf.spef

# no drivers at the ports
# The model would count a port's driving cell into every arc from that port,
# and the reader adds its own driver, so set_driving_cell is disabled while
# the constraints are read. timing_model alone leaves out only the clocks.
set clock_tree_built 1
set timing_model 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name $library -cell_name tpf $build/views/$library.lib

# reproducible numbers
# Table values come out with noise in the fifth decimal from one run to the
# next, so they are rounded to 0.01 ps (or 0.01 fF) to keep the committed
# model equal to a rebuilt one.
set path $build/views/$library.lib
set lines {}
foreach line [split [read -nonewline [open $path]] \n] {
  if {[regexp {^(\s*(?:values|index_1|index_2)\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set line $head[join [lmap value [split $numbers ,] {format %.2f [string trim $value]}] ", "]$tail
  }
  lappend lines $line
}
set file [open $path w]
puts $file [join $lines \n]
close $file
