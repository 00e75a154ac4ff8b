# the tree is balanced at the slow corner alone
set ::corners {slow}
source flow/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
stage_settings constraints/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# late arrival at the slow corner, with the derates, in ps
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# targets
# The window of 270 to 350 ps holds at every sink with the derates. Early
# arrival comes to about 0.85 of late in this tree, so late arrivals must lie
# between 318 and 350 ps. Routed clock wire is faster than the placement
# estimate that this stage times with: in run R5 the registers' median late
# arrival was 308 ps after routing against 324 ps here, and the macro clock
# pins came 32 to 40 ps before their estimate (scripts/check_clocks.tcl). The
# register target puts the routed median near the middle of the window, 334
# ps late. The macro feeds land 10 to 20 ps after their plan on this estimate
# (run R6), so the macros take the same target.
set register_target 350.0
set macro_target 350.0

proc output_of {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc input_of {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# mean late arrival and worst slew at the loads of a clock cell
proc load_timing {inst} {
  set total 0.0
  set count 0
  set slew 0.0
  foreach iterm [[[$inst findITerm [output_of $inst]] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [pin_name $iterm]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$total / $count}] $slew]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc median {values} {
  return [percentile $values 0.5]
}

# taps of the clk_mc tree and their arrivals
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match clk_*_leaf_* [$inst getName]] || [string match schedule_leaf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    # the tree builder's dummy loads drive nothing
    if {$output eq "NULL"} continue
    lappend found [list $inst $output]
    lappend found {*}[tree_buffers $output]
  }
  return $found
}

# the clock mux is the first cell after the port buffer
set net [[$block findBTerm clk_mc] getNet]
while {1} {
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set net [[$load findITerm Y] getNet]
  if {![string match BUF* [[$load getMaster] getName]]} break
}
set mc_root $net
set candidates {}
foreach pair [tree_buffers $mc_root] {
  lassign $pair inst net
  lappend candidates [list $net [arrival [$inst getName]/Y] {*}[$inst getLocation]]
}
puts "clk_mc tree buffers: [llength $candidates]"

proc nearest_feed {candidates pin_x pin_y delay target} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($time + $delay + 0.1 * $distance - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $time]
    }
  }
  return $best
}

# macro clock pins
# Each macro gets its own buffer, fed from the tree net whose arrival plus
# the buffer's delay comes nearest the target, counting 0.2 ps per um of
# distance from the pin.

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getName] in {clk rclk wclk} ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] schedule_macro_[$inst getName]]
  set net [odb::dbNet_create $block schedule_macro_[$inst getName]]
  $net setSigType CLOCK
  lassign [nearest_feed $candidates $pin_x $pin_y 25.0 $macro_target] feed time
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x - 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend macros [list $inst $buffer [pin_name [lindex $pins 0]] $pin_x $pin_y $time]
  odb::dbStringProperty_create $inst tpf_planned_ps [format %.0f $macro_target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each round measures the delay from the feed to the macro pin and moves the
# feed to the tap that then gives the target.
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  set next {}
  foreach macro $macros {
    lassign $macro inst buffer pin pin_x pin_y time
    set late [arrival $pin]
    puts [format "round %d: %s %.0f ps" $round $pin $late]
    if {abs($late - $macro_target) > 8} {
      lassign [nearest_feed $candidates $pin_x $pin_y [expr {$late - $time}] $macro_target] feed time
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $feed
      incr moved
    }
    lappend next [list $inst $buffer $pin $pin_x $pin_y $time]
  }
  set macros $next
  if {$moved == 0} break
  estimate_parasitics -placement
}

# sizing toward a common arrival
# Each cell of a level takes the size, within a reach of steps from its own, whose
# loads arrive nearest the target among the sizes that keep their slew under
# the limit. The whole level moves by one step at a time and is timed once,
# because a swap drops the wire estimate of its nets. Sizing keeps every cell
# and wire in place, so the tree stays as it was built.
proc trim {cells sizes target slew_limit {reach 2}} {
  set db [ord::get_db]
  set start {}
  foreach inst $cells {
    set index [lsearch $sizes [[$inst getMaster] getName]]
    lappend start [expr {$index < 0 ? [llength $sizes] / 2 : $index}]
  }
  set best [lmap inst $cells {list {} 1e9}]
  for {set offset -$reach} {$offset <= $reach} {incr offset} {
    set tried {}
    foreach inst $cells index $start {
      set candidate [expr {min(max($index + $offset, 0), [llength $sizes] - 1)}]
      lappend tried $candidate
      $inst swapMaster [$db findMaster [lindex $sizes $candidate]]
    }
    estimate_parasitics -placement
    set next {}
    foreach inst $cells choice $best candidate $tried {
      set timing [load_timing $inst]
      if {[llength $timing]} {
        lassign $timing mean slew
        set cost [expr {abs($mean - $target) + ($slew > $slew_limit ? 1000 + $slew : 0)}]
        if {$cost < [lindex $choice 1]} {
          set choice [list $candidate $cost]
        }
      }
      lappend next $choice
    }
    set best $next
  }
  set changed 0
  foreach inst $cells choice $best index $start {
    set candidate [lindex $choice 0]
    if {$candidate eq ""} {
      set candidate $index
    }
    $inst swapMaster [$db findMaster [lindex $sizes $candidate]]
    if {$candidate != $index} {
      incr changed
    }
  }
  estimate_parasitics -placement
  return $changed
}

# cells of the clk_mc tree by level, and the leaf drivers below it
set levels {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_mc_tree_([01]+)$} [$inst getName] -> path]} {
    dict lappend levels [string length $path] $inst
  }
}
set order [lsort -integer [dict keys $levels]]
set depth [lindex $order end]
set leaf_drivers {}
foreach inst [dict get $levels $depth] {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaf_drivers [$iterm getInst]
    }
  }
}

set buffer_sizes [lmap size {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {string cat $size _ASAP7_75t_SL}]
set gate_sizes [lmap size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {string cat $size _ASAP7_75t_SL}]
set leaf_sizes [lmap size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8} {string cat $size _ASAP7_75t_SL}]

# Levels are trimmed from the root down, each toward the early end of its
# own arrivals, and the leaf drivers last to the register target.
foreach level $order {
  set cells [dict get $levels $level]
  set target [percentile [lmap inst $cells {lindex [load_timing $inst] 0}] 0.1]
  set changed [trim $cells $buffer_sizes $target 80.0]
  puts [format "level %d: %d cells, target %.1f ps, %d resized" $level [llength $cells] $target $changed]
}

# insertion delay
# The trunk buffer's size sets the common delay, so that the leaf drivers'
# inputs arrive one typical leaf stage ahead of the register target.
set leaf_stage 33.0
set trunk [$block findInst clk_mc_trunk]
set best_cost 1e9
foreach size [lreverse $buffer_sizes] {
  $trunk swapMaster [$db findMaster $size]
  estimate_parasitics -placement
  set arrival [median [lmap inst $leaf_drivers {arrival [$inst getName]/[input_of $inst]}]]
  set cost [expr {abs($arrival + $leaf_stage - $register_target)}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best $size
  }
}
$trunk swapMaster [$db findMaster $best]
estimate_parasitics -placement
puts [format "trunk %s, leaf driver inputs at %.1f ps" $best [median [lmap inst $leaf_drivers {arrival [$inst getName]/[input_of $inst]}]]]

set gates [lmap inst $leaf_drivers {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set buffers [lmap inst $leaf_drivers {expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}}]
set changed [trim $gates $gate_sizes $register_target 70.0 4]
incr changed [trim $buffers $leaf_sizes $register_target 70.0 5]
puts [format "leaf drivers: %d, %d resized" [llength $leaf_drivers] $changed]
# leaf drivers whose loads miss the target by more than 12 ps, for the record
foreach inst $leaf_drivers {
  set timing [load_timing $inst]
  if {![llength $timing]} continue
  lassign $timing mean slew
  if {abs($mean - $register_target) > 12.0} {
    set loads [llength [lmap iterm [[[$inst findITerm [output_of $inst]] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    puts [format "leaf off target: %s %s input %.1f ps, loads %d at %.1f ps, slew %.1f ps" [$inst getName] \
      [[$inst getMaster] getName] [arrival [$inst getName]/[input_of $inst]] $loads $mean $slew]
  }
}
detailed_placement
estimate_parasitics -placement
set means [lmap inst $leaf_drivers {lindex [load_timing $inst] 0}]
report_insertion
puts [format "clk_mc leaf means %.1f to %.1f ps, median %.1f ps" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [median $means]]

# non-default rule above the leaves
# Clock nets that drive only tree buffers run on M5 and M6 at their default
# width and double spacing. A wider M6 wire breaks the deck's width rule
# (M6.W.3) unless it is an odd multiple, and M5 takes rectangles only.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
  if {![llength $loads] || [llength [lsearch -all -inline -not -glob $loads BUF*]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![llength [get_property [get_pins [pin_name $driver]] clocks]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "clock nets with the non-default rule: $trunk_nets"

write_db $build/schedule.odb
