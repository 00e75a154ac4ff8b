# Input and output delays are taken from the clock pins of the block rather
# than from the mean arrival at its port registers, so that the flat design
# and the timing model are held to the same text. Drivers are left out, as
# when the model was written. The model keeps the general 5% derates, as a
# larger design applies them to every cell, the block included.
proc read_view_constraints {path ports_only} {
  set kept {}
  foreach line [split [string map [list "\\\n" " "] [read [open $path]]] \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^(set_driving_cell|current_design)} $line]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {$ports_only && [regexp {get_(pins|cells|nets|lib_cells)} $line]} continue
    lappend kept $line
  }
  set file [open $::env(TPF_WORK)/[file rootname [file tail $path]]_[expr {$ports_only ? "ports" : "flat"}].sdc w]
  puts $file [join $kept \n]
  close $file
  read_sdc $::env(TPF_WORK)/[file rootname [file tail $path]]_[expr {$ports_only ? "ports" : "flat"}].sdc
}

proc write_port_slacks {output} {
  set picosecond [sta::time_sta_ui 1e-12]
  set file [open $output a]
  foreach port [concat [all_inputs] [all_outputs]] {
    set pin [sta::get_port_pin $port]
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $pin $property]
      lappend values [expr {$value eq "" || [string match *INF* $value] || abs($value) > 1e20 ? "none" : [format %.3f [expr {$value / $picosecond}]]}]
    }
    puts $file "port\t[get_full_name $port]\t[get_property $port direction]\t[join $values \t]"
  }
  close $file
}
