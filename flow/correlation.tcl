# wire RC of the estimates from the repair stage on
# scripts/wire_correlation.tcl timed every signal net of run R5 twice: on the
# estimate of its global route, and on signoff's SS extraction of its detailed
# route. On the 6,411 nets with more than 5 ps of estimated wire delay,
# extraction read the wire delay 1.13 to 1.22 times the estimate (median by
# fanout class), the load slews 1.06 to 1.18 times, and the wire capacitance
# 1.05 times in total (scripts/wire_correlation.py). The routing layers and the
# signal wire of the placement estimate therefore take the platform's
# resistance times 1.15 and its capacitance times 1.05, so that repair sees
# the delays that sign-off will read. The stages up to the clock schedule keep
# the platform's values, which the schedule's targets were measured against.
proc correlate_wire_rc {} {
  set resistance_factor 1.15
  set capacitance_factor 1.05
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set scaled {}
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $resistance_factor}] -capacitance [expr {$c * $capacitance_factor}]
      lappend scaled $layer
    }
    if {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
      set_wire_rc -signal -resistance [expr {$r * $resistance_factor}] -capacitance [expr {$c * $capacitance_factor}]
      lappend scaled signal
    }
  }
  if {[lsort $scaled] ne {M2 M3 M4 M5 M6 M7 signal}} {
    error "correlate_wire_rc: setRC.tcl gave {$scaled}, not M2 to M7 and the signal wire"
  }
  puts "wire RC of M2 to M7 and of signal estimates: resistance x $resistance_factor, capacitance x $capacitance_factor"
}
