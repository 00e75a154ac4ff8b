# Input and output delays are taken from the clock pins of the block rather
# than from the mean arrival at its port registers, so that the flat design
# and the timing model are held to the same text. Drivers are left out, as
# when the model was written. A larger design applies the general 5%
# derates to its own cells, and 1.0 to the block, whose models carry its own.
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
    # A port whose net reaches no cell pin has no path: OpenSTA still gives
    # its pin a slack (minus the input delay), which is read as untimed. The
    # net of a port carries its name.
    set net [get_nets -quiet [get_full_name $port]]
    set connected [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [expr {$connected ? [get_property $pin $property] : ""}]
      lappend values [expr {$value eq "" || [string match *INF* $value] || abs($value) > 1e20 ? "none" : [format %.3f [expr {$value / $picosecond}]]}]
    }
    puts $file "port\t[get_full_name $port]\t[get_property $port direction]\t[join $values \t]"
  }
  close $file
}
