set odb $::env(TPF_CHECK_ODB)
set spef [expr {[info exists ::env(TPF_CHECK_SPEF)] ? $::env(TPF_CHECK_SPEF) : ""}]

# slow corner alone, clocks propagated
set ::corners {slow}
set ::clock_tree_built 1
source flow/common.tcl
read_db $odb
stage_settings constraints/func.sdc
set block [ord::get_db_block]

# parasitics
# A routed database is judged only with its extracted SPEF, because the
# placement estimate is far from routed clock wire.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} elseif {$routed} {
  error "$odb is routed, so its SPEF must be given (TPF_CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# clock sinks: register clock pins and every macro clock pin
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# latency of the rising edge at each sink, early and late
set picosecond [sta::time_sta_ui 1e-12]
set latency [dict create]
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [expr {[get_property $pin arrival_min_rise] / $picosecond}]
  set late [expr {[get_property $pin arrival_max_rise] / $picosecond}]
  dict set latency $clock $name [list $early $late]
}

# insertion window
foreach {clock low high} {clk_mc 270 350 clk_mesh {} 350 clk_fab {} {}} {
  if {![dict exists $latency $clock]} {
    fail "$clock reaches no sink"
    continue
  }
  set rows {}
  set outside 0
  dict for {name times} [dict get $latency $clock] {
    lassign $times early late
    set margin 1e9
    if {$high ne ""} {
      set margin [expr {min($margin, $high - $late)}]
    }
    if {$low ne ""} {
      set margin [expr {min($margin, $early - $low)}]
    }
    if {$margin < 0} {
      incr outside
    }
    lappend rows [list $name $early $late $margin]
  }
  set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set window "no limit"
  if {$high ne ""} {
    set window [expr {$low eq "" ? "limit $high ps" : "limit $low to $high ps"}]
  }
  puts [format "%s insertion: %d sinks, early min %.1f ps, late max %.1f ps (%s), %d outside" $clock [llength $rows] $earliest $latest $window $outside]
  if {$low eq "" && $high eq ""} continue

  # arrival histogram in 10 ps bins
  set bins [dict create]
  foreach row $rows {
    foreach side {early late} value [lrange $row 1 2] {
      dict incr bins [list $side [expr {int(floor($value / 10.0)) * 10}]]
    }
  }
  puts "$clock arrivals in 10 ps bins (from, early sinks, late sinks):"
  foreach start [lsort -integer -unique [lmap key [dict keys $bins] {lindex $key 1}]] {
    set early [expr {[dict exists $bins [list early $start]] ? [dict get $bins [list early $start]] : 0}]
    set late [expr {[dict exists $bins [list late $start]] ? [dict get $bins [list late $start]] : 0}]
    puts [format "  %4d %6d %6d" $start $early $late]
  }
  set worst [lrange [lsort -real -decreasing -index 2 $rows] 0 2]
  if {$low ne ""} {
    lappend worst {*}[lrange [lsort -real -index 1 $rows] 0 2]
  }
  foreach row $worst {
    lassign $row name early late margin
    puts [format "  %-60s early %7.1f  late %7.1f  margin %7.1f" $name $early $late $margin]
  }
  if {$outside} {
    fail "$clock: $outside sinks outside the insertion window"
  }
}

# port registers
# A register is on a port path when its data input is reached from a
# functional input, or its output reaches a functional output, through
# combinational logic alone.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_sinks [dict create]
foreach port [get_ports {mesh_* mc_* ahb_*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $cell]} continue
    foreach clock_pin [get_pins -of_objects [get_cells $cell]] {
      if {[dict exists $sinks [get_full_name $clock_pin]]} {
        dict set port_sinks [get_full_name $clock_pin] 1
      }
    }
  }
}
foreach clock {clk_mc clk_mesh clk_fab} {
  if {![dict exists $latency $clock]} continue
  set lates {}
  dict for {name times} [dict get $latency $clock] {
    if {[dict exists $port_sinks $name]} {
      lappend lates [lindex $times 1]
    }
  }
  if {![llength $lates]} {
    fail "$clock has no port register"
    continue
  }
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  set spread [expr {$high - $low}]
  puts [format "%s port registers: %d, late arrival %.1f to %.1f ps, spread %.1f ps (limit 80)" $clock [llength $lates] $low $high $spread]
  if {$spread > 80.0} {
    fail "$clock port registers spread over [format %.1f $spread] ps"
  }
}

# hold cells and slvt share
# Standard cells leave out macros, taps, fill and decap. Hold cells are the
# hold<n> instances that repair_timing -hold inserts and any hold buffer or
# delay master.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^(HB|DLY)} $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {!$cells} {
  error "$odb holds no standard cells"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold cells: %d, %.1f of %.1f um2 standard-cell area, %.2f%% (limit under 8%%)" $hold_cells $hold_area $cell_area $hold_share]
if {$hold_share >= 8.0} {
  fail "hold cells take [format %.2f $hold_share]% of standard-cell area"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d standard cells, %.2f%% (limit 28%%), %.2f%% of their area" $slvt $cells $slvt_share [expr {100.0 * $slvt_area / $cell_area}]]
if {$slvt_share > 28.0} {
  fail "slvt cells are [format %.2f $slvt_share]% of standard cells"
}

if {$failures} {
  puts "check_clocks: $failures failures"
  exit 1
}
puts "check_clocks: pass"
