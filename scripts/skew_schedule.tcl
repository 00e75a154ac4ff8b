# levels of the balanced tree, matched in this order
# Each row is a level name, instance-name patterns and master patterns. A
# cell on a clock net that matches no row is counted as "other".
set levels {
  {"clock mux"              {}                       {AO2* OA2* AND* OR*}}
  {"port buffer"            {input* clk_*_port_*}    {}}
  {"trunk buffer"           {clk_*_trunk_*}          {}}
  {"CTS buffer"             {clkbuf_* CTS_*}         {}}
  {"leaf driver"            {clk_*_leaf_*}           {}}
  {"clock gate clone"       {*_split[0-9]*}          {}}
  {"clock gate"             {}                       {ICG*}}
  {"schedule leaf buffer"   {schedule_leaf_*}        {}}
  {"schedule macro buffer"  {schedule_macro_*}       {}}
  {"CTS dummy load"         {clkload*}               {}}
}
set offset_prefix offset_
set window {clk_mc {270 350} clk_mesh {0 350}}

set odb $::env(TPF_CHECK_ODB)
set spef [expr {[info exists ::env(TPF_CHECK_SPEF)] ? $::env(TPF_CHECK_SPEF) : ""}]
set document $::env(TPF_SCHEDULE_RST)
set failures {}

# slow corner alone, clocks propagated
set ::corners {slow}
set ::clock_tree_built 1
source flow/common.tcl
read_db $odb
stage_settings constraints/func.sdc
set block [ord::get_db_block]

# parasitics, as the clock check takes them
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no SPEF at $spef"
  }
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} elseif {$routed} {
  error "$odb is routed, so its SPEF must be given (TPF_CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
set picosecond [sta::time_sta_ui 1e-12]

proc ps {value} {
  expr {$value / $::picosecond}
}

proc clean {name} {
  string map {\\ {}} $name
}

proc property {object name} {
  set found [odb::dbStringProperty_find $object $name]
  if {$found eq "NULL" || $found eq ""} {
    return ""
  }
  string trim [$found getValue]
}

# sinks
set sinks [dict create]
set pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] register
  dict set pins [get_full_name $pin] $pin
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach pin [get_pins -of_objects [sta::find_instance [clean [$inst getName]]]] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] macro
      dict set pins [get_full_name $pin] $pin
    }
  }
}
if {![dict size $sinks]} {
  lappend failures "the database has no clock pins of registers or macros"
}
if {![llength $macros]} {
  lappend failures "the database has no macros"
}

# latency of every sink
set timing [dict create]
set clock_sinks [dict create]
dict for {name kind} $sinks {
  set pin [dict get $pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend failures "$name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [ps [get_property $pin arrival_min_rise]]
  set late [ps [get_property $pin arrival_max_rise]]
  set inside 1
  if {[dict exists $window $clock]} {
    lassign [dict get $window $clock] low high
    set inside [expr {$early >= $low && $late <= $high}]
  }
  dict set timing $name [list $clock $early $late $inside]
  dict lappend clock_sinks $clock $name
}
foreach clock {clk_mc clk_mesh clk_fab} {
  if {![dict exists $clock_sinks $clock]} {
    lappend failures "no sink is timed on $clock"
  }
}

# walk of the clock nets
# The walk enters buffers and inverters at A, clock gates at CLK and the
# clock muxes at any input, and stops at sinks. Every cell it passes is
# either an offset buffer or a balancing cell.
set tree [dict create]
set below [dict create]
proc walk {net clock path} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [clean [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $::sinks "$name/$pin"]} {
      foreach buffer $path {
        dict lappend ::below $buffer "$name/$pin"
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      if {$pin ne "A"} continue
    } elseif {[string match ICG* $master]} {
      if {$pin ne "CLK"} continue
    } elseif {![regexp {^(AO2|OA2|AND|OR)} $master]} {
      continue
    }
    if {[dict exists $::tree $name]} continue
    set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
    dict set ::tree $name [list $clock $master $pin [$inst getName]]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set next $path
    if {[string match $::offset_prefix* $name]} {
      lappend next $name
    }
    walk [$output getNet] $clock $next
  }
}
foreach clock {clk_mc clk_mesh clk_fab} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "clock port $clock is missing or unconnected"
    continue
  }
  walk [$port getNet] $clock {}
}

# balancing cells by level
set summary [dict create]
set trimmed [dict create]
set offset_buffers [dict create]
dict for {name entry} $tree {
  lassign $entry clock master input_pin raw
  if {[string match $offset_prefix* $name]} {
    dict set offset_buffers $name $raw
    continue
  }
  set level other
  foreach row $levels {
    lassign $row label names masters
    set matched 0
    foreach pattern $names {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    foreach pattern $masters {
      if {[string match $pattern $master]} {
        set matched 1
      }
    }
    if {$matched} {
      set level $label
      break
    }
  }
  set early {}
  set late {}
  set pin [sta::find_pin "$raw/$input_pin"]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend failures "the timer does not find $name/$input_pin"
  } else {
    set early [ps [get_property $pin arrival_min_rise]]
    set late [ps [get_property $pin arrival_max_rise]]
  }
  dict lappend summary [list $clock $level] [list $early $late]
  if {[property [$block findInst $raw] tpf_trim] ne ""} {
    dict incr trimmed [list $clock $level]
  }
}

# offset sinks
# The clock flow records the intended offset, the cause and the slack
# before on each offset buffer. The slack after is measured here, on the
# paths that the cause names: from the register for launch, into it for
# capture.
proc path_slack {args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [ps [get_property $end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set offsets {}
set offset_sinks [dict create]
foreach buffer [lsort [dict keys $offset_buffers]] {
  set inst [$block findInst [dict get $offset_buffers $buffer]]
  set offset [property $inst tpf_offset_ps]
  set cause [property $inst tpf_cause]
  set before [property $inst tpf_slack_before_ps]
  set roles [regexp -all -inline {launch|capture} $cause]
  if {![string is double -strict $offset]} {
    lappend failures "$buffer has no tpf_offset_ps"
  }
  if {$cause eq ""} {
    lappend failures "$buffer has no tpf_cause"
  } elseif {![llength $roles]} {
    lappend failures "the cause of $buffer says neither launch nor capture"
  }
  if {![string is double -strict $before]} {
    lappend failures "$buffer has no tpf_slack_before_ps"
  }
  if {![dict exists $below $buffer]} {
    lappend failures "$buffer drives no clock pin"
    continue
  }
  foreach sink [lsort -unique [dict get $below $buffer]] {
    if {![dict exists $timing $sink]} continue
    set cell [get_cells -of_objects [dict get $pins $sink]]
    set after {}
    if {"launch" in $roles} {
      lappend after [path_slack -from $cell]
    }
    if {"capture" in $roles} {
      lappend after [path_slack -to $cell]
    }
    set after [lmap value $after {expr {$value eq "" ? [continue] : $value}}]
    set after [expr {[llength $after] ? [tcl::mathfunc::min {*}$after] : ""}]
    dict lappend offset_sinks $sink $buffer
    lappend offsets [list $sink $buffer $offset $cause $before $after]
  }
}

# common target of each clock, from the sinks without an offset
set targets [dict create]
dict for {clock names} $clock_sinks {
  set lates [lsort -real [lmap name $names {expr {[dict exists $offset_sinks $name] ? [continue] : [lindex [dict get $timing $name] 2]}}]]
  if {[llength $lates]} {
    dict set targets $clock [lindex $lates [expr {[llength $lates] / 2}]]
  }
}

# macro clock pins
set macro_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [clean [$inst getName]]
  set planned [property $inst tpf_planned_ps]
  if {![string is double -strict $planned]} {
    lappend failures "macro $name has no tpf_planned_ps"
    set planned ""
  }
  foreach sink [lsort [dict keys $sinks $name/*]] {
    if {![dict exists $timing $sink]} continue
    lappend macro_rows [list $sink [[$inst getMaster] getName] $planned]
  }
}

# window at every listed sink
set listed [concat [lmap row $offsets {lindex $row 0}] [lmap row $macro_rows {lindex $row 0}]]
foreach sink [lsort -unique $listed] {
  lassign [dict get $timing $sink] clock early late inside
  if {!$inside} {
    lappend failures [format "%s lies outside the %s window, early %.1f ps, late %.1f ps" $sink $clock $early $late]
  }
}

proc number {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}
proc range {pairs index} {
  set values [lmap pair $pairs {expr {[lindex $pair $index] eq "" ? [continue] : [lindex $pair $index]}}]
  if {![llength $values]} {
    return none
  }
  format %.1f [expr {$index ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# document
set file [open $document w]
puts $file ".. Generated by scripts/skew_schedule.tcl from [file tail $odb], $parasitics. Do not edit."
puts $file ""
puts $file "Clock skew schedule"
puts $file "==================="
puts $file ""
puts $file "Latencies are clock arrivals at the slow corner (SS) with the 5% early and"
puts $file "late derates of the functional constraints, in ps from the clock port. The"
puts $file "clk_mc window is 270 to 350 ps, early and late, at every sink, and clk_mesh"
puts $file "sinks are at most 350 ps late."
puts $file ""
puts $file "Balanced tree"
puts $file "-------------"
puts $file ""
puts $file "Every sink without an offset buffer is balanced to the common target of its"
puts $file "clock by the tree itself. The cells of the tree are counted by level, with the"
puts $file "range of the clock arrival at their clock inputs. The ECO stage trims the"
puts $file "routed clk_mc tree toward the window on its extraction, by smaller sizes and"
puts $file "LVT twins of the cells that the last column counts."
puts $file ""
puts $file ".. list-table:: Balancing cells"
puts $file "   :header-rows: 1"
puts $file ""
foreach heading {Clock Level Cells "Earliest (ps)" "Latest (ps)" "Trimmed after routing"} {
  puts $file "   [expr {$heading eq "Clock" ? "* -" : "  -"}] $heading"
}
set order [concat [lmap row $levels {lindex $row 0}] other]
foreach clock {clk_mc clk_mesh clk_fab} {
  foreach level $order {
    if {![dict exists $summary [list $clock $level]]} continue
    set pairs [dict get $summary [list $clock $level]]
    puts $file "   * - $clock"
    puts $file "     - $level"
    puts $file "     - [llength $pairs]"
    puts $file "     - [range $pairs 0]"
    puts $file "     - [range $pairs 1]"
    puts $file "     - [expr {[dict exists $trimmed [list $clock $level]] ? [dict get $trimmed [list $clock $level]] : 0}]"
  }
}
puts $file ""
puts $file ".. list-table:: Sinks by clock"
puts $file "   :header-rows: 1"
puts $file ""
foreach heading {Clock Sinks "With an offset" "Common target (ps)" "Earliest (ps)" "Latest (ps)" "Outside the window"} {
  puts $file "   [expr {$heading eq "Clock" ? "* -" : "  -"}] $heading"
}
foreach clock [lsort [dict keys $clock_sinks]] {
  set names [dict get $clock_sinks $clock]
  set pairs [lmap name $names {lrange [dict get $timing $name] 1 2}]
  set outside [llength [lmap name $names {expr {[lindex [dict get $timing $name] 3] ? [continue] : 1}}]]
  set offset_count [llength [lmap name $names {expr {[dict exists $offset_sinks $name] ? 1 : [continue]}}]]
  puts $file "   * - $clock"
  puts $file "     - [llength $names]"
  puts $file "     - $offset_count"
  puts $file "     - [expr {[dict exists $targets $clock] ? [number [dict get $targets $clock]] : "none"}]"
  puts $file "     - [range $pairs 0]"
  puts $file "     - [range $pairs 1]"
  puts $file "     - [expr {[dict exists $window $clock] ? $outside : "no limit"}]"
}
puts $file ""
puts $file "Scheduled offsets"
puts $file "-----------------"
puts $file ""
if {[llength $offsets]} {
  puts $file "Each sink below is clocked through an ``$offset_prefix*`` buffer, set away from the"
  puts $file "common target of its clock for the paths named in its cause. The offset is the"
  puts $file "intended late offset at SS, and the slack after is measured on this database."
  puts $file ""
  puts $file ".. csv-table:: Sinks with a scheduled offset"
  puts $file "   :header: Sink, Buffer, Offset (ps), Cause, Slack before (ps), Slack after (ps), Early (ps), Late (ps), In window"
  puts $file ""
  foreach row [lsort -index 0 $offsets] {
    lassign $row sink buffer offset cause before after
    lassign [dict get $timing $sink] clock early late inside
    puts $file [format {   "``%s``", ``%s``, %s, "%s", %s, %s, %.1f, %.1f, %s} $sink $buffer [expr {$offset eq "" ? "not recorded" : $offset}] [expr {$cause eq "" ? "not recorded" : [string map {\" '} $cause]}] [expr {$before eq "" ? "not recorded" : $before}] [number $after] $early $late [expr {$inside ? "yes" : "no"}]]
  }
} else {
  puts $file "No sink has a scheduled offset in this database: there is no ``$offset_prefix*``"
  puts $file "buffer on any clock net."
}
puts $file ""
puts $file "Macro clock pins"
puts $file "----------------"
puts $file ""
puts $file "The schedule stage aims each macro clock pin at the same late arrival as the"
puts $file "registers, on its placement estimate of the clock wires, so a macro carries no"
puts $file "scheduled offset. The planned figure is that aim and not a routed latency."
puts $file "Routed clock wire is faster than the estimate, which moves registers and macro"
puts $file "pins earlier by different amounts. The last columns give how far each pin"
puts $file "lies from its plan and from the common target of its clock, the registers'"
puts $file "median late arrival."
puts $file ""
puts $file ".. csv-table:: Macro clock pins"
puts $file "   :header: Pin, Macro, Planned late on the estimate (ps), Early (ps), Late (ps), Late less planned (ps), Late less common target (ps), In window"
puts $file ""
foreach row $macro_rows {
  lassign $row sink master planned
  lassign [dict get $timing $sink] clock early late inside
  set difference [expr {$planned eq "" ? "" : $late - $planned}]
  set from_target [expr {[dict exists $targets $clock] ? $late - [dict get $targets $clock] : ""}]
  puts $file [format {   "``%s``", %s, %s, %.1f, %.1f, %s, %s, %s} $sink $master [expr {$planned eq "" ? "not recorded" : $planned}] $early $late [number $difference] [number $from_target] [expr {$inside ? "yes" : "no"}]]
}
if {[llength $failures]} {
  puts $file ""
  puts $file "Failures"
  puts $file "--------"
  puts $file ""
  puts $file "The schedule does not hold on this database:"
  puts $file ""
  foreach failure $failures {
    puts $file "- [string map {* \\*} $failure]"
  }
}
close $file

# summary
puts "skew schedule: [llength $offsets] sinks with an offset, [llength $macro_rows] macro clock pins, written to $document"
foreach failure [lrange $failures 0 20] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "skew_schedule: [llength $failures] failures"
  exit 1
}
puts "skew_schedule: pass"
