# Clock ECO on the routed database (eco.odb to eco_clock.odb)
# The tree stage halves each leaf group that is wider than 20 um, but leaves
# a group of two registers whole, and the clk_mc trim of flow/eco.tcl changes
# only masters. In run R14 that left 44 leaf drivers whose two sinks lay 20
# to 115 um apart; the widest gave clock pin slew of 69.7 ps at TT (limit
# 60). One sink lay 3.3 ps late behind such a driver, and the two sinks of a
# clock gate lay 2.5 ps early below a buffer that the trim could make only
# slower by its LVT twin, which it already was. The stage runs in two passes,
# the second in a session that the first starts at its end.
#   1. The first extracts the routed database and splits each leaf driver
#      whose sinks span more than 20 um and have clock pin slew over 70 ps
#      at SS into copies of the driver, one for each group of sinks within
#      20 um, each placed at the centre of its group; the copies of a clock
#      gate share its clock, enable and test enable. It legalizes them and
#      routes the nets whose pins changed or moved (eco_clock_pass1.odb). No
#      other driver is split: on a trial that split all 44 wide ones, the
#      copies' inputs lengthened the tree nets above them and put 73 sinks
#      outside the window, 61 of which no choice of masters brought back.
#   2. The second extracts that route. For each driver that the first split
#      and each leaf driver with a clk_mc sink outside 270 to 350 ps or
#      within 1 ps of its edges (a clk_mesh sink after 349 ps), and
#      then for the buffers one, two and three levels above each leaf driver
#      that still has a sink outside the window, it chooses the master of its
#      family within two sizes, in either threshold voltage, that leaves the
#      fewest sinks below it outside the window and over 70 ps of clock pin
#      slew, timed at SS with the derates. As in the trim of flow/eco.tcl, a
#      resized cell's nets keep their extraction while the choice is made. A
#      clk_mc sink still outside the window then moves to the nearest leaf
#      driver of the same kind within 30 um whose sinks all lie within 275 to
#      340 ps. Where hold is then missed, it is repaired with a margin of
#      5 ps. The pass legalizes new and changed cells alone and routes every
#      net whose pins changed or moved (eco_clock.odb).
# Clock pin slew of 70 ps at SS is the stage's own threshold for the
# sign-off limit of 60 ps at TT. It selects only the wide drivers: on R14's
# sign-off extraction the five clock pins over 60 ps at TT read 75.8 to
# 91.9 ps at SS, and no pin under a narrow driver exceeded 58.6 ps at TT,
# though some read up to 74.7 ps at SS. A run that also resized the narrow
# drivers over 70 ps at SS (R15) took 4.5 ps of hold from a scan chain link
# between two of them, which its repair with a margin of 3 ps had met on the
# estimate of their changed nets.
set ::corners {slow fast}
source flow/common.tcl
source flow/eco_procs.tcl

set pass [expr {[info exists ::env(TPF_ECO_CLOCK_PASS)] ? $::env(TPF_ECO_CLOCK_PASS) : 1}]
set eco_in [expr {$pass == 1 ? "eco.odb" : "eco_clock_pass1.odb"}]
set eco_out [expr {$pass == 1 ? "eco_clock_pass1.odb" : "eco_clock.odb"}]
set placed $build/eco_clock_placed.odb

# detailed route, in the session that flow/eco_clock.tcl starts below
if {[info exists ::env(TPF_ECO_CLOCK_PLACED)]} {
  read_db $::env(TPF_ECO_CLOCK_PLACED)
  set ::clock_tree_built 1
  stage_settings constraints/func.sdc
  detailed_route -output_drc $build/eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    write_db $build/eco_clock_failed.odb
    error "detailed route left $markers markers, see $build/eco_clock_drc.rpt"
  }
  if {[catch {stop_on_opens $eco_out} message]} {
    write_db $build/eco_clock_failed.odb
    error $message
  }
  write_db $build/$eco_out
  exit
}

read_db $build/$eco_in
set ::clock_tree_built 1
stage_settings constraints/func.sdc
source flow/correlation.tcl
correlate_wire_rc
set block [ord::get_db_block]
set db [ord::get_db]
puts "nets renamed apart from instances: [rename_nets]"

proc report_slack {} {
  foreach corner $::corners {
    puts "$corner setup [sta::worst_slack -max -corner $corner] ps, hold [sta::worst_slack -min -corner $corner] ps"
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner $::corners {
    puts "$corner hold with scan_en free [sta::worst_slack -min -corner $corner] ps"
  }
  set_case_analysis 0 [get_ports scan_en]
}

# cells and pins as routed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [concat \
    [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# copies of the routed wires, which extraction reorders (flow/eco.tcl)
set routed_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
  }
}

# clock sinks: register clock pins and macro clock pins, by leaf driver
set sink_pins [all_registers -clock_pins]
foreach name $macro_names {
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $name" *]] {
    if {[get_property $pin is_clock]} {
      lappend sink_pins $pin
    }
  }
}
set clock_of [dict create]
set leaf_sinks [dict create]
foreach pin $sink_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "eco_clock: [get_full_name $pin] is reached by clocks {$clocks}"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_clock: [get_full_name $pin] has no driver"
  }
  dict set clock_of [get_full_name $pin] [lindex $clocks 0]
  dict lappend leaf_sinks [[$driver getInst] getName] $iterm
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# arrival at SS, early and late, and slew, in ps
proc timing_of {iterm} {
  set pin [sta_pin $iterm]
  # the property brings the arrivals up to date
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set early 1e9
  set late -1e9
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$corner ne "slow" || $edge ne "rise"} continue
      if {$side eq "min"} {
        set early [expr {min($early, $time / 1e-12)}]
      } else {
        set late [expr {max($late, $time / 1e-12)}]
      }
    }
  }
  if {$early == 1e9 || $late == -1e9} {
    error "eco_clock: no rising clock arrival at SS at [get_full_name $pin]"
  }
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) / 1e-12}]
  return [list $early $late $slew]
}

# cost of a set of sinks: 1000 for each outside the window or within 1 ps of
# an edge, 1 for each ps closer than 3 ps to an edge, and 1e4 for each ps of
# slew over the target. The guard of 1 ps covers the route of the changed
# nets: in run R15 it moved a sink chosen at 270.1 ps on the extraction of
# the first pass to 269.99 ps.
set slew_target 70.0
proc sinks_cost {iterms} {
  set cost 0.0
  foreach iterm $iterms {
    lassign [timing_of $iterm] early late slew
    set clock [dict get $::clock_of [get_full_name [sta_pin $iterm]]]
    if {$clock eq "clk_mc"} {
      if {$early < 271.0 || $late > 349.0} {
        set cost [expr {$cost + 1000.0}]
      }
      set cost [expr {$cost + max(0.0, 273.0 - $early) + max(0.0, $late - 347.0)}]
    } elseif {$clock eq "clk_mesh"} {
      if {$late > 349.0} {
        set cost [expr {$cost + 1000.0}]
      }
      set cost [expr {$cost + max(0.0, $late - 347.0)}]
    }
    set cost [expr {$cost + 1e4 * max(0.0, $slew - $::slew_target)}]
  }
  return $cost
}

# a sink outside the window or within 1 ps of its edges
proc outside_window {iterms} {
  foreach iterm $iterms {
    lassign [timing_of $iterm] early late
    set clock [dict get $::clock_of [get_full_name [sta_pin $iterm]]]
    if {($clock eq "clk_mc" && ($early < 271.0 || $late > 349.0)) || ($clock eq "clk_mesh" && $late > 349.0)} {
      return 1
    }
  }
  return 0
}

proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco_clock: [get_full_name [sta_pin $iterm]] has no pin shape"
  }
  return [list $x $y]
}
proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [sink_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
# halves at the median of the longer side until each group spans 20 um or
# holds one sink
proc groups_of {iterms limit} {
  if {[llength $iterms] < 2 || [span_of $iterms] <= $limit} {
    return [list $iterms]
  }
  set rows [lmap iterm $iterms {concat [list $iterm] [sink_xy $iterm]}]
  set xs [lmap row $rows {lindex $row 1}]
  set ys [lmap row $rows {lindex $row 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap row [lsort -integer -index $axis $rows] {lindex $row 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $limit] [groups_of [lrange $sorted $half end] $limit]]
}
proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [sink_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc place_at {inst xy} {
  lassign $xy x y
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $box / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# extraction of the input's route
# The kit has one set of extraction rules, read by both corners. The nets
# that keep their wires get them back below.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/eco_clock_in$pass.spef
write_spef $spef
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
proc read_extraction {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}
read_extraction
puts "[expr {$pass == 1 ? "as routed" : "first pass"}], extracted:"
report_slack

if {$pass == 1} {
  # wide leaf drivers with a sink over the slew target
  set leaf_span [ord::microns_to_dbu 20.0]
  set split [dict create]
  set copies 0
  foreach leaf [lsort [dict keys $leaf_sinks]] {
    set iterms [dict get $leaf_sinks $leaf]
    set inst [$block findInst $leaf]
    set master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]]} {
      error "eco_clock: leaf driver $leaf is a [$master getName]"
    }
    set groups [groups_of $iterms $leaf_span]
    if {[llength $groups] < 2} continue
    set slew 0.0
    foreach iterm $iterms {
      set slew [expr {max($slew, [lindex [timing_of $iterm] 2])}]
    }
    if {$slew <= $slew_target} continue
    puts [format "split: %s (%s), %d sinks over %.1f um, clock pin slew at SS %.1f ps" $leaf [$master getName] \
      [llength $iterms] [expr {[span_of $iterms] / 1000.0}] $slew]
    set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set drivers [list $inst]
    place_at $inst [centre_of [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "${leaf}_apart$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq $output} continue
        if {[$iterm getNet] ne "NULL"} {
          [$copy findITerm [$mterm getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_apart$index"]
      $copy_net setSigType [$net getSigType]
      [$copy findITerm $output] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at $copy [centre_of $group]
      lappend drivers $copy
      dict set leaf_sinks [$copy getName] $group
      incr copies
    }
    dict set leaf_sinks $leaf [lindex $groups 0]
    dict set split $leaf $drivers
  }
  global_connect
  puts "wide leaf drivers over the slew target split: [dict size $split], copies added $copies"
  # the split drivers, for the second pass
  set file [open $build/eco_clock_split.txt w]
  dict for {leaf drivers} $split {
    puts $file [lmap driver $drivers {$driver getName}]
  }
  close $file
} else {
  set split_drivers {}
  set file [open $build/eco_clock_split.txt]
  foreach line [split [string trim [read $file]] \n] {
    lappend split_drivers {*}$line
  }
  close $file

  proc family_of {master} {
    foreach family {
      {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
      {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    } {
      if {[regexp {^(\w+?)_ASAP7_75t_(SL|L)$} $master -> size vt] && [lsearch $family $size] >= 0} {
        return [list $family [lsearch $family $size] $vt]
      }
    }
    return {}
  }
  # every size within two steps of the master's, in both threshold voltages
  proc options_of {master} {
    lassign [family_of $master] family index
    set options {}
    for {set at [expr {max(0, $index - 2)}]} {$at <= min([llength $family] - 1, $index + 2)} {incr at} {
      foreach vt {SL L} {
        lappend options "[lindex $family $at]_ASAP7_75t_$vt"
      }
    }
    return $options
  }
  # sinks below a clock cell, through buffers and gates
  proc sinks_below {inst} {
    set found {}
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set name [$load getName]
      if {[dict exists $::leaf_sinks $name]} {
        lappend found {*}[dict get $::leaf_sinks $name]
      } elseif {[regexp {^(BUF|ICG)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend found {*}[sinks_below $load]
      } elseif {[dict exists $::clock_of [get_full_name [sta_pin $iterm]]]} {
        lappend found $iterm
      }
    }
    return $found
  }
  proc feeder_of {inst} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return NULL
    }
    set up [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$up getMaster] getName]] || ![llength [family_of [[$up getMaster] getName]]]} {
      return NULL
    }
    return $up
  }
  # the best master of a cell for the sinks below it; a change of master is
  # kept only where it lowers the cost by more than 0.5
  proc choose_master {inst} {
    set current [[$inst getMaster] getName]
    if {![llength [family_of $current]]} {
      return 0
    }
    set iterms [sinks_below $inst]
    set best $current
    set best_cost [expr {[sinks_cost $iterms] - 0.5}]
    foreach option [options_of $current] {
      if {$option eq $current} continue
      $inst swapMaster [$::db findMaster $option]
      set cost [sinks_cost $iterms]
      if {$cost < $best_cost} {
        set best $option
        set best_cost $cost
      }
    }
    $inst swapMaster [$::db findMaster $best]
    if {$best ne $current} {
      odb::dbStringProperty_create $inst tpf_eco_clock "$current to $best on the extraction"
      return 1
    }
    return 0
  }

  proc report_clock_sinks {label} {
    set outside 0
    set over 0
    set early_min 1e9
    set late_max 0.0
    set slew_max 0.0
    set late_leaves [dict create]
    dict for {leaf iterms} $::leaf_sinks {
      foreach iterm $iterms {
        lassign [timing_of $iterm] early late slew
        set clock [dict get $::clock_of [get_full_name [sta_pin $iterm]]]
        if {$clock eq "clk_mc"} {
          set early_min [expr {min($early_min, $early)}]
          set late_max [expr {max($late_max, $late)}]
          if {$early < 270.0 || $late > 350.0} {
            incr outside
            dict lappend late_leaves $leaf [list $early $late]
          }
        } elseif {$clock eq "clk_mesh" && $late > 350.0} {
          incr outside
        }
        set slew_max [expr {max($slew_max, $slew)}]
        if {$slew > $::slew_target} {
          incr over
        }
      }
    }
    puts [format "%s: clk_mc %.1f to %.1f ps, %d sinks outside the window, clock pin slew at SS to %.1f ps, %d sinks over %.0f ps" \
      $label $early_min $late_max $outside $slew_max $over $::slew_target]
    # each leaf driver with sinks outside, and the buffers above it
    dict for {leaf times} $late_leaves {
      set inst [$::block findInst $leaf]
      set above {}
      set up [feeder_of $inst]
      while {$up ne "NULL" && [llength $above] < 3} {
        lappend above "[$up getName] [[$up getMaster] getName]"
        set up [feeder_of $up]
      }
      puts [format "  outside: %d of %d sinks of %s (%s), early from %.1f, late to %.1f ps; above it %s" \
        [llength $times] [llength [dict get $::leaf_sinks $leaf]] $leaf [[$inst getMaster] getName] \
        [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]] [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]] \
        [join $above {, }]]
    }
  }

  report_clock_sinks "clock sinks of the first pass"
  set problem {}
  dict for {leaf iterms} $leaf_sinks {
    if {$leaf in $split_drivers || [outside_window $iterms]} {
      lappend problem $leaf
    }
  }
  set resized 0
  foreach leaf $problem {
    incr resized [choose_master [$block findInst $leaf]]
  }
  puts "leaf drivers given another master: $resized of [llength $problem]"
  # then the buffer one, two and three levels above each leaf driver that
  # still has a sink outside the window
  for {set level 1} {$level <= 3} {incr level} {
    set above [dict create]
    dict for {leaf iterms} $leaf_sinks {
      if {![outside_window $iterms]} continue
      set up [$block findInst $leaf]
      for {set step 0} {$step < $level && $up ne "NULL"} {incr step} {
        set up [feeder_of $up]
      }
      if {$up ne "NULL"} {
        dict set above [$up getName] $up
      }
    }
    set changed 0
    foreach up [dict values $above] {
      incr changed [choose_master $up]
    }
    puts "buffers $level levels above leaf drivers outside the window: $changed of [dict size $above] given another master"
    incr resized $changed
  }
  puts "clock cells given another master: $resized"

  # A sink still outside the window moves to the nearest leaf driver within
  # 30 um that drives the same clock: another leaf buffer for a free-running
  # register, another copy of its clock gate (same enable and test enable)
  # for a gated one, and only where every sink of that driver lies within
  # 275 to 340 ps (clk_mc). The new wire to the sink is short, so those
  # sinks stand for its arrival until the route is extracted. In R14 the
  # late sink of clk_mc_leaf_60 lay 55 um from its other sink, and no size
  # of the leaf buffer or of the buffers above it brought it inside.
  proc leaf_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list ICG [[[$inst findITerm ENA] getNet] getName] [[[$inst findITerm SE] getNet] getName]]
    }
    return BUF
  }
  proc inside_margin {iterms} {
    foreach iterm $iterms {
      lassign [timing_of $iterm] early late
      if {[dict get $::clock_of [get_full_name [sta_pin $iterm]]] ne "clk_mc" || $early < 275.0 || $late > 340.0} {
        return 0
      }
    }
    return 1
  }
  set moved 0
  set reach [ord::microns_to_dbu 30.0]
  dict for {leaf iterms} $leaf_sinks {
    foreach iterm $iterms {
      if {[dict get $clock_of [get_full_name [sta_pin $iterm]]] ne "clk_mc" || ![outside_window [list $iterm]]} continue
      set inst [$block findInst $leaf]
      lassign [sink_xy $iterm] x y
      set best NULL
      set best_distance $reach
      dict for {other other_iterms} $leaf_sinks {
        if {$other eq $leaf} continue
        set candidate [$block findInst $other]
        if {[leaf_kind $candidate] ne [leaf_kind $inst]} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance >= $best_distance || ![inside_margin $other_iterms]} continue
        set best $candidate
        set best_distance $distance
      }
      if {$best eq "NULL"} {
        puts "sink [get_full_name [sta_pin $iterm]] below $leaf: no leaf driver of its kind within 30 um with every sink within 275 to 340 ps"
        continue
      }
      set output [expr {[string match ICG* [[$best getMaster] getName]] ? "GCLK" : "Y"}]
      $iterm disconnect
      $iterm connect [[$best findITerm $output] getNet]
      dict set leaf_sinks $leaf [lsearch -all -inline -not -exact [dict get $leaf_sinks $leaf] $iterm]
      dict lappend leaf_sinks [$best getName] $iterm
      puts [format "sink %s moved from %s to %s, %.1f um away" [get_full_name [sta_pin $iterm]] $leaf [$best getName] [expr {$best_distance / 1000.0}]]
      incr moved
    }
  }
  puts "sinks moved to another leaf driver: $moved"
  # the resizer keeps its own state of the parasitics (EST-0104 otherwise)
  read_extraction
  report_clock_sinks "clock sinks as chosen"
  report_slack

  # hold, where the change of arrivals left it missed
  set hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min($hold, [sta::worst_slack -min])}]
  set_case_analysis 0 [get_ports scan_en]
  if {$hold < 0.0} {
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin 5 -max_buffer_percent 1
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 5 -max_buffer_percent 1
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    puts "hold repair after the clock ECO"
    report_slack
  }
}

# legal places for new and changed cells alone
set locked {}
set moving 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moving
  }
}
puts "cells added, moved or resized: $moving"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
        && [pin_shapes [$db findMaster $master]] eq [pin_shapes [$inst getMaster]]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $dirty $name]} {
    continue
  }
  set now [lsort [concat \
    [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]]
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
    dict set dirty $name $net
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_wires $name]} {
    if {[dict exists $dirty $name]} {
      odb::dbWire_destroy [dict get $routed_wires $name]
    } else {
      [dict get $routed_wires $name] attach $net
    }
    dict unset routed_wires $name
  }
}
foreach copy [dict values $routed_wires] {
  odb::dbWire_destroy $copy
}
puts "nets routed again: [dict size $dirty]"
if {$pass == 2 && ![dict size $dirty]} {
  puts "second pass: no cell changed, and the first pass's route stands"
  file copy -force $build/eco_clock_pass1.odb $build/eco_clock.odb
  exit
}

# global routes for every net, then the detailed route of the nets without
# wires in a session of its own (flow/eco.tcl)
global_route -congestion_iterations 100 -congestion_report_file $build/eco_clock_congestion.rpt
set log $build/eco_clock_droute$pass.log
for {set round 1} {1} {incr round} {
  write_db $placed
  set ::env(TPF_ECO_CLOCK_PLACED) $placed
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $log [info script] >@ stdout 2>@ stderr}]
  unset ::env(TPF_ECO_CLOCK_PLACED)
  if {!$failed} {
    break
  }
  set file [open $log]
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![llength $stuck] || $round == 3} {
    error "detailed route failed, see $log"
  }
  foreach {- pin} $stuck {
    set at [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$at - 1}]]] findITerm [string range $pin [expr {$at + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "DRT-1231 on $pin: wires of [$net getName] removed"
  }
}

# the second pass, in an openroad session of its own
if {$pass == 1} {
  set ::env(TPF_ECO_CLOCK_PASS) 2
  exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $build/eco_clock_pass2.log [info script] >@ stdout 2>@ stderr
  unset ::env(TPF_ECO_CLOCK_PASS)
}
