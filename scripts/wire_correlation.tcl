# Wire delay, slew and wire capacitance of every signal net, for setting the
# estimate's wire RC beside extraction (flow/correlation.tcl).
# TPF_CORR_ODB: database; TPF_CORR_PARASITICS: "grt" to time the database's
# global route with the platform's wire RC, or a SPEF of its detailed route;
# TPF_CORR_OUT: output, one line a net: name, loads, worst wire delay (ps),
# worst load slew (ps), wire capacitance (fF). scripts/wire_correlation.py
# compares two such files.
set ::corners {slow}
source flow/common.tcl
read_db $::env(TPF_CORR_ODB)
set ::clock_tree_built 1
stage_settings constraints/func.sdc
if {$::env(TPF_CORR_PARASITICS) eq "grt"} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  read_spef $::env(TPF_CORR_PARASITICS)
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set out [open $::env(TPF_CORR_OUT) w]
set written 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set start [get_property [pin_of $driver] arrival_max_fall]
  # an unclocked or untimed driver reads no arrival, or an infinite one
  if {![string is double -strict $start] || abs($start) > 1e12} continue
  set delay 0.0
  set slew 0.0
  foreach iterm $loads {
    set pin [pin_of $iterm]
    set arrival [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival] || abs($arrival) > 1e12} continue
    set delay [expr {max($delay, $arrival - $start)}]
    set slew [expr {max($slew, [get_property $pin slew_max_fall])}]
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "the timer finds no net [$net getName]"
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_name $sta_net]
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $report -> wire]} {
    error "no wire capacitance in the report of [$net getName]"
  }
  puts $out [format "%s %d %.2f %.2f %.4f" [$net getName] [llength $loads] $delay $slew $wire]
  incr written
}
close $out
puts "nets written: $written"
