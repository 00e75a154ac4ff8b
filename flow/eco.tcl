# The clock trim times the slow corner alone, since the timer's early and
# late arrivals at a pin span every corner loaded.
set ::corners [expr {[info exists ::env(TPF_ECO_TRIM)] ? {slow} : {slow fast}}]
source flow/common.tcl
source flow/eco_procs.tcl

proc report_slack {} {
  foreach corner $::corners {
    puts "$corner setup [sta::worst_slack -max -corner $corner] ps, hold [sta::worst_slack -min -corner $corner] ps"
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner $::corners {
    puts "$corner hold with scan_en free [sta::worst_slack -min -corner $corner] ps"
  }
  set_case_analysis 0 [get_ports scan_en]
  report_tns
}

# clk_mc trim on the extraction, in the session that flow/eco.tcl starts below
# Each leaf driver of the clk_mc tree (a clock gate or a leaf buffer) may
# take a smaller size or its LVT twin, and each buffer above the leaf drivers
# its LVT twin or the next size up, which speeds up a group that is late
# (run R7 left 7 sinks 0.6 ps late under a clock gate already at the largest
# SLVT size). A twin has the same pin shapes, so no wire changes; another
# size changes only the pins of its two short nets, which the SPEF still
# times closely. The trim chooses, under each such buffer, the masters that
# leave the fewest clk_mc sinks outside 270 to 350 ps, early and late, at SS
# with the derates, with clock pin slew at SS kept to 60 ps or to what it
# was, and writes them to the file that TPF_ECO_TRIM names.
if {[info exists ::env(TPF_ECO_TRIM)]} {
  read_db $build/routed.odb
  set ::clock_tree_built 1
  stage_settings constraints/func.sdc
  rename_nets
  read_spef $build/routed.spef
  set block [ord::get_db_block]
  set db [ord::get_db]
  set picosecond [sta::time_sta_ui 1e-12]
  set slew_limit 60.0

  # clk_mc sinks and the cell that drives each
  set sink_pins [all_registers -clock_pins]
  foreach name $macro_names {
    foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $name" *]] {
      if {[get_property $pin is_clock]} {
        lappend sink_pins $pin
      }
    }
  }
  set sinks {}
  set below [dict create]
  foreach pin $sink_pins {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_mc"} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock trim: [get_full_name $pin] has no driver"
    }
    lappend sinks $pin
    dict lappend below [[$driver getInst] getName] $pin
  }

  # masters that a cell may take
  proc sizes_of {master} {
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
  proc option_master {master down vt} {
    lassign [sizes_of $master] family index
    set size [lindex $family [expr {min([llength $family] - 1, max(0, $index - $down))}]]
    return [string cat $size _ASAP7_75t_ $vt]
  }
  set options {}
  foreach down {0 1 2 3 4} {
    foreach vt {SL L} {
      lappend options [list $down $vt]
    }
  }
  set leaves {}
  set parent_of [dict create]
  foreach leaf [dict keys $below] {
    set inst [$block findInst $leaf]
    set master [[$inst getMaster] getName]
    if {![llength [sizes_of $master]] || [lindex [sizes_of $master] 2] ne "SL"} continue
    lappend leaves $leaf
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    set parent ""
    if {$driver ne "NULL"} {
      set up [$driver getInst]
      set up_master [[$up getMaster] getName]
      if {[string match BUF* $up_master] && [lindex [sizes_of $up_master] 2] eq "SL"
          && ![dict exists $below [$up getName]]} {
        set parent [$up getName]
      }
    }
    dict set parent_of $leaf $parent
  }
  set parents [lsort -unique [lmap leaf $leaves {expr {[dict get $parent_of $leaf] eq "" ? [continue] : [dict get $parent_of $leaf]}}]]
  set built [dict create]
  foreach name [concat $leaves $parents] {
    dict set built $name [[[$block findInst $name] getMaster] getName]
  }

  proc arrivals {} {
    set times [dict create]
    foreach pin $::sinks {
      dict set times [get_full_name $pin] [list \
        [expr {[get_property $pin arrival_min_rise] / $::picosecond}] \
        [expr {[get_property $pin arrival_max_rise] / $::picosecond}] \
        [expr {[get_property $pin slew_max_rise] / $::picosecond}]]
    }
    return $times
  }
  proc set_masters {names down vt} {
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      $inst swapMaster [[ord::get_db] findMaster [option_master [dict get $::built $name] $down $vt]]
    }
  }
  proc outside {times} {
    set count 0
    dict for {name triple} $times {
      lassign $triple early late
      if {$early < 270.0 || $late > 350.0} {
        incr count
      }
    }
    return $count
  }

  # arrivals with every leaf driver at each option, and with every buffer
  # above them in LVT
  set timed [dict create]
  foreach option $options {
    set_masters $leaves {*}$option
    dict set timed $option [arrivals]
  }
  set_masters $leaves 0 SL
  set base [dict get $timed {0 SL}]
  set_masters $parents 0 L
  set parent_lvt [arrivals]
  set_masters $parents -1 SL
  set parent_up [arrivals]
  set_masters $parents 0 SL
  puts [format "clock trim: %d clk_mc sinks, %d outside as routed; %d leaf drivers, %d buffers above them" \
    [dict size $base] [outside $base] [llength $leaves] [llength $parents]]
  foreach option $options {
    puts [format "clock trim: every leaf driver %d sizes down in %s, %d outside" {*}$option [outside [dict get $timed $option]]]
  }
  puts [format "clock trim: every buffer above them in LVT, %d outside" [outside $parent_lvt]]
  puts [format "clock trim: every buffer above them one size up, %d outside" [outside $parent_up]]

  # cost of a leaf driver's sinks: 1000 for a sink outside the window, 1 for
  # each ps closer than 3 ps to an edge, and 1e6 for clock pin slew over the
  # limit; the two effects are taken to add. The buffer above is kept (0),
  # takes its LVT twin (1), which delays its sinks, or one size up (2), which
  # speeds them: a leaf driver at the largest SLVT size can only gain there.
  proc leaf_cost {leaf parent_swapped option} {
    set cost [expr {$option eq {0 SL} ? 0.0 : 0.5}]
    foreach pin [dict get $::below $leaf] {
      set name [get_full_name $pin]
      lassign [dict get $::base $name] early0 late0 slew0
      lassign [dict get $::timed $option $name] early late slew
      if {$parent_swapped} {
        lassign [dict get [expr {$parent_swapped == 1 ? $::parent_lvt : $::parent_up}] $name] early1 late1
        set early [expr {$early + $early1 - $early0}]
        set late [expr {$late + $late1 - $late0}]
      }
      if {$slew > max($::slew_limit, $slew0)} {
        set cost [expr {$cost + 1e6}]
      }
      if {$early < 270.0 || $late > 350.0} {
        set cost [expr {$cost + 1000.0}]
      }
      set cost [expr {$cost + max(0.0, 273.0 - $early) + max(0.0, $late - 347.0)}]
    }
    return $cost
  }
  set groups [dict create]
  foreach leaf $leaves {
    dict lappend groups [dict get $parent_of $leaf] $leaf
  }
  set choice [dict create]
  dict for {parent children} $groups {
    set best_cost 1e18
    foreach parent_swapped [expr {$parent eq "" ? {0} : {0 1 2}}] {
      set cost [expr {$parent_swapped ? 0.5 : 0.0}]
      set chosen [dict create]
      if {$parent_swapped == 1} {
        dict set chosen $parent {0 L}
      } elseif {$parent_swapped == 2} {
        dict set chosen $parent {-1 SL}
      }
      foreach leaf $children {
        set leaf_best {0 SL}
        set leaf_best_cost 1e18
        foreach option $options {
          set option_cost [leaf_cost $leaf $parent_swapped $option]
          if {$option_cost < $leaf_best_cost} {
            set leaf_best_cost $option_cost
            set leaf_best $option
          }
        }
        set cost [expr {$cost + $leaf_best_cost}]
        if {$leaf_best ne {0 SL}} {
          dict set chosen $leaf $leaf_best
        }
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $chosen
      }
    }
    set choice [dict merge $choice $best]
  }

  # second round: the buffers above keep their choice, and each leaf driver
  # is chosen again on arrivals timed with them, which mends the error of
  # taking the two effects to add
  set above [dict filter $choice script {name option} {expr {$name in $parents}}]
  dict for {name option} $above {
    set_masters [list $name] {*}$option
  }
  foreach option $options {
    set_masters $leaves {*}$option
    dict set timed $option [arrivals]
  }
  set base [dict get $timed {0 SL}]
  set choice $above
  foreach leaf $leaves {
    set leaf_best {0 SL}
    set leaf_best_cost 1e18
    foreach option $options {
      set option_cost [leaf_cost $leaf 0 $option]
      if {$option_cost < $leaf_best_cost} {
        set leaf_best_cost $option_cost
        set leaf_best $option
      }
    }
    if {$leaf_best ne {0 SL}} {
      dict set choice $leaf $leaf_best
    }
  }
  puts [format "clock trim: first round changed %d buffers above the leaf drivers, %d sinks outside with them alone" \
    [dict size $above] [outside $base]]

  # further rounds: a buffer two, three, then four levels above the leaf drivers
  # takes its LVT twin where that brings the sinks below it closer to the
  # window
  proc group_cost {pins times} {
    set cost 0.0
    foreach pin $pins {
      lassign [dict get $times [get_full_name $pin]] early late
      if {$early < 270.0 || $late > 350.0} {
        set cost [expr {$cost + 1000.0}]
      }
      set cost [expr {$cost + max(0.0, 273.0 - $early) + max(0.0, $late - 347.0)}]
    }
    return $cost
  }
  set_masters $leaves 0 SL
  dict for {name option} $choice {
    set_masters [list $name] {*}$option
  }
  # every sink below each clock buffer, walking up from the leaf drivers
  set below_all [dict create]
  dict for {leaf pins} $below {
    set inst [$block findInst $leaf]
    while {1} {
      set master [[$inst getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      if {![regexp {^(BUF|ICG)} $master] || [$inst findITerm $input] eq "NULL"} break
      set net [[$inst findITerm $input] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
      set inst [[$net getFirstOutput] getInst]
      dict lappend below_all [$inst getName] {*}$pins
    }
  }
  set level_below [dict create]
  foreach leaf $leaves {
    set parent [dict get $parent_of $leaf]
    if {$parent ne ""} {
      dict lappend level_below $parent {*}[dict get $below $leaf]
    }
  }
  foreach level {2 3 4} {
    set current [arrivals]
    set below_up [dict create]
    dict for {buffer pins} $level_below {
      set driver [[[[$block findInst $buffer] findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set up [$driver getInst]
      set up_master [[$up getMaster] getName]
      if {![string match BUF* $up_master] || [lindex [sizes_of $up_master] 2] ne "SL" || [dict exists $below [$up getName]]} continue
      dict set below_up [$up getName] [dict get $below_all [$up getName]]
    }
    dict for {up pins} $below_up {
      dict set built $up [[[$block findInst $up] getMaster] getName]
    }
    set_masters [dict keys $below_up] 0 L
    set up_lvt [arrivals]
    set_masters [dict keys $below_up] 0 SL
    set raised 0
    dict for {up pins} $below_up {
      if {[group_cost $pins $up_lvt] + 0.5 < [group_cost $pins $current]} {
        dict set choice $up {0 L}
        set_masters [list $up] 0 L
        incr raised
      }
    }
    puts [format "clock trim: %d of %d buffers %d levels above the leaf drivers to LVT" $raised [dict size $below_up] $level]
    set level_below $below_up
  }

  # the choice, timed again as a whole
  dict for {name option} $choice {
    set_masters [list $name] {*}$option
  }
  set trimmed [arrivals]
  set early_min 1e9
  set late_max 0.0
  set slew_max 0.0
  dict for {name triple} $trimmed {
    lassign $triple early late slew
    set early_min [expr {min($early_min, $early)}]
    set late_max [expr {max($late_max, $late)}]
    set slew_max [expr {max($slew_max, $slew)}]
  }
  puts [format "clock trim: %d cells changed, %d sinks outside, early from %.1f ps, late to %.1f ps, clock pin slew to %.1f ps" \
    [dict size $choice] [outside $trimmed] $early_min $late_max $slew_max]
  # leaf drivers with sinks still outside, for the record
  set base_slew 0.0
  dict for {name triple} $base {
    set base_slew [expr {max($base_slew, [lindex $triple 2])}]
  }
  puts [format "clock trim: clock pin slew at SS as routed to %.1f ps" $base_slew]
  dict for {leaf pins} $below {
    set times [lmap pin $pins {dict get $trimmed [get_full_name $pin]}]
    set count [llength [lmap triple $times {expr {[lindex $triple 0] < 270.0 || [lindex $triple 1] > 350.0 ? 1 : [continue]}}]]
    if {!$count} continue
    set inst [$block findInst $leaf]
    set parent [expr {[dict exists $parent_of $leaf] ? [dict get $parent_of $leaf] : ""}]
    puts [format "clock trim: still outside, %d of %d sinks of %s (%s, was %s), early from %.1f, late to %.1f, above it %s %s" \
      $count [llength $pins] $leaf [[$inst getMaster] getName] [expr {[dict exists $built $leaf] ? [dict get $built $leaf] : "not trimmed"}] \
      [tcl::mathfunc::min {*}[lmap triple $times {lindex $triple 0}]] [tcl::mathfunc::max {*}[lmap triple $times {lindex $triple 1}]] \
      [expr {$parent eq "" ? "none" : $parent}] [expr {$parent eq "" ? "" : [[[$block findInst $parent] getMaster] getName]}]]
  }
  set file [open $::env(TPF_ECO_TRIM) w]
  foreach name [lsort [dict keys $choice]] {
    puts $file [list $name [[[$block findInst $name] getMaster] getName]]
  }
  close $file
  exit
}

# The ECO runs in two passes, the second in a session that the first starts
# at its end. The first repairs the routed database and routes what it changed
# (eco_pass1.odb). Its setup repair times the nets that it changes on their
# placement estimate, which in run R7 read +30 ps where extraction of its
# route read -12 ps. The second pass extracts that route in a shift session,
# which repairs shift hold on it, and then, in the functional session, sizes
# cells in rounds timed on that extraction where setup is still missed,
# repairs hold, and routes the changed cells' nets (eco.odb). Where nothing
# changes, it writes the first pass's database as it is.
set pass [expr {[info exists ::env(TPF_ECO_PASS)] ? $::env(TPF_ECO_PASS) : 1}]
set eco_out [expr {$pass == 1 ? "eco_pass1.odb" : "eco.odb"}]
set spef_file [expr {$pass == 1 ? "routed.spef" : "eco_pass1.spef"}]

# detailed route, in the session that flow/eco.tcl starts below
if {[info exists ::env(TPF_ECO_PLACED)]} {
  read_db $::env(TPF_ECO_PLACED)
  set ::clock_tree_built 1
  stage_settings constraints/func.sdc
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    write_db $build/eco_failed.odb
    error "detailed route left $markers markers, see $build/eco_drc.rpt"
  }
  if {[catch {stop_on_opens $eco_out} message]} {
    write_db $build/eco_failed.odb
    error $message
  }
  write_db $build/$eco_out
  exit
}

# The ECO runs in two sessions, one for each mode, since a session reads the
# constraints of one. The shift session, which flow/eco.tcl starts below,
# extracts the routed database, trims the clk_mc tree, repairs shift hold and
# writes eco_shift.odb with the wires of the nets that it left alone. The
# functional session then repairs setup, slew and hold on it, and routes every
# net that either session changed.
set mode [expr {[info exists ::env(TPF_ECO_MODE)] ? $::env(TPF_ECO_MODE) : "func"}]
set shift_odb [expr {$pass == 1 ? "eco_shift.odb" : "eco_shift2.odb"}]
if {$mode eq "func"} {
  set ::env(TPF_ECO_MODE) shift
  exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $build/eco_shift$pass.log [info script] >@ stdout 2>@ stderr
  unset ::env(TPF_ECO_MODE)
  read_db $build/$shift_odb
} else {
  read_db $build/[expr {$pass == 1 ? "routed.odb" : "eco_pass1.odb"}]
}
set ::clock_tree_built 1
stage_settings constraints/$mode.sdc
source flow/correlation.tcl
correlate_wire_rc
set block [ord::get_db_block]

# In shift, scan_en is freed and timed as an input, as in flow/shift_hold.tcl.
if {$mode eq "shift"} {
  proc report_slack {} {
    foreach corner $::corners {
      puts "shift $corner setup [sta::worst_slack -max -corner $corner] ps, hold [sta::worst_slack -min -corner $corner] ps"
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay 4000 -clock scan_clk [get_ports scan_en]
}

# routed input
if {$mode eq "shift"} {
  stop_on_opens [expr {$pass == 1 ? "routed.odb" : "eco_pass1.odb"}]
  puts "nets renamed apart from instances: [rename_nets]"
}

# cells and pins as this session found them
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

# copies of the routed wires
# extract_parasitics reorders every wire, and the detailed router misreads
# reordered wires (broken nets and millions of markers), so the kept nets get
# copies of their routed wires back after repair. Nets that the shift session
# changed have no wire here, and are routed below with the rest.
set routed_wires {}
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
  } elseif {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}

# The kit has one set of extraction rules, read by both corners.
if {$mode eq "shift"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$spef_file
}

# The resizer times a changed net of a routed design from its global route,
# and stops with RSZ-0074 on nets whose route misses pins. Without wires it
# estimates changed nets from placement, as in the repair stage, while the
# SPEF read after the estimate times every other net. The estimate is made
# again before each reading, since the resizer keeps its own state of the
# parasitics (EST-0104 otherwise).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
proc read_extraction {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::build/$::spef_file
  }
}
read_extraction
report_slack

if {$mode eq "shift" && $pass == 2} {
  # shift hold at the ports, second pass
  # The port budgets count from the register nearest the mean scan_clk
  # arrival, which constraints/shift.sdc chooses when it is read. Sign-off
  # reads it in a session of one corner after the extraction, so at each
  # corner it chooses the register nearest that corner's mean on extracted
  # timing. This session read the SDC before any parasitics, with both
  # corners, and in run R10 it read +5.5 ps at SS against budgets 15 ps
  # tighter where sign-off read -0.4 ps at mesh_miss_addr[36]. Timed on R10's
  # sign-off extraction, a session of both corners chose another register
  # than sign-off's at SS, 8.6 ps later, and the register chosen here at SS
  # gave sign-off's -0.4 ps. One reference serves both corners here, and
  # hold repaired against sign-off's register at SS took 346 buffers, since
  # that register lies 37 ps early at FF. The register nearest the mean at
  # both corners is therefore chosen again on the extraction, and the budgets
  # are tightened by 10 ps and by how much later (inputs) or earlier
  # (outputs) it is clocked at any corner than the register that a session
  # of that corner alone chooses.
  lassign [::clock_arrival::measure scan_clk] name sinks means
  if {![dict size $means]} {
    error "no scan_clk arrival at any register on the extraction"
  }
  set reference [lindex [at_mean_arrival scan_clk] end]
  proc rising_at {pin corner side} {
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      lassign $key clock at edge
      if {$clock eq "scan_clk" && $at eq $corner && $edge eq "rise"} {
        lappend found $time
      }
    }
    if {![llength $found]} {
      error "no rising scan_clk arrival at [sta::get_full_name $pin] at corner $corner"
    }
    return [tcl::mathfunc::$side {*}$found]
  }
  set input_shift 0.0
  set output_shift 0.0
  foreach corner [dict keys $means] {
    set ranked {}
    dict for {pin times} $sinks {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "no register takes a rising scan_clk at corner $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label own
    set later [expr {[rising_at $reference $corner min] - [rising_at $own $corner min]}]
    set earlier [expr {[rising_at $own $corner max] - [rising_at $reference $corner max]}]
    puts [format "shift reference at %s alone: %s; %s launches %.1f ps later and captures %.1f ps earlier" \
      $corner $label [sta::get_full_name $reference] [expr {$later * 1e12}] [expr {$earlier * 1e12}]]
    set input_shift [expr {max($input_shift, $later)}]
    set output_shift [expr {max($output_shift, $earlier)}]
  }
  set input_budget [expr {-10.0 - $input_shift * 1e12}]
  set output_budget [expr {-10.0 - $output_shift * 1e12}]
  puts [format "shift hold budgets against %s: inputs %.1f ps, outputs %.1f ps" [sta::get_full_name $reference] $input_budget $output_budget]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk_mc clk_mesh clk_fab scan_clk scan_en test_mode} || [string match scan_in* $name]} continue
    lappend inputs $port
  }
  set outputs [lmap port [all_outputs] {expr {[string match scan_out* [get_name $port]] ? [continue] : $port}}]
  set_input_delay -clock scan_clk -reference_pin $reference -min $input_budget $inputs
  set_output_delay -clock scan_clk -reference_pin $reference -min $output_budget $outputs
  report_slack
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 3 -max_buffer_percent 2
  set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  report_slack
  # the buffers added here, which the functional session keeps as they are
  set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
  set file [open $build/eco_shift2_added.txt w]
  puts $file [join $added \n]
  close $file
  puts "shift hold buffers added: [llength $added]"
} elseif {$mode eq "shift"} {
  # clk_mc trim
  # The routed clk_mc tree of run R6 came out 33 ps below the placement
  # estimate that the schedule stage aimed with, so 3,914 sinks lay early,
  # 254 to 270 ps, while the latest took 345 ps. A delay buffer after the
  # trunk, sized on the estimate of its nets, added 24 ps on their extraction
  # instead of the 12 ps planned, and put 905 sinks late. The trim therefore
  # adds no net: it gives leaf drivers smaller sizes or their LVT twins, and
  # the buffers above them their LVT twins or the next size up, where that
  # brings sinks into the window, chosen on this extraction in a session of
  # its own that times the slow corner alone. An LVT twin keeps its wires;
  # the nets of another size are routed again.
  set trim_file $build/eco_trim.txt
  file delete $trim_file
  set ::env(TPF_ECO_TRIM) $trim_file
  exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $build/eco_trim.log [info script] >@ stdout 2>@ stderr
  unset ::env(TPF_ECO_TRIM)
  set file [open $trim_file]
  set swapped 0
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
      error "clock trim names $name $master, which this database does not hold"
    }
    odb::dbStringProperty_create $inst tpf_trim "[[$inst getMaster] getName] to $master on the extraction"
    $inst swapMaster $new_master
    incr swapped
  }
  close $file
  read_extraction
  puts "clk_mc trim: $swapped cells resized or swapped to LVT"
  report_slack

  # shift hold
  # The trim moves the arrival of scan_clk at registers on the clk_mc tree,
  # and the port budgets count from the register nearest its mean arrival.
  # Hold in shift is repaired here on the extraction, with a margin of 5 ps.
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
} elseif {$pass == 2} {
  # second pass: sizing alone, in rounds timed on the extraction of the first
  # pass's route, and hold repair where cells changed or hold is missed
  # This session has no shift budgets, so the hold buffers that the shift
  # session added at the ports are kept as they are.
  set file [open $build/eco_shift2_added.txt]
  set kept {}
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$build/eco_shift2_added.txt names $name, which is not in the design"
    }
    lappend kept $inst
    $inst setDoNotTouch 1
  }
  close $file
  puts "shift hold buffers kept in the functional sizing: [llength $kept]"
  # Rounds go on to 5 ps of slack: on a trial of this pass, the legal
  # placement and route of the 76 resized cells took 5.0 ps of the +4.4 ps
  # that the rounds reached (-0.6 ps extracted after routing).
  # Rounds stop when one gains less than 0.1 ps.
  set changed 0
  for {set round 1} {$round <= 10} {incr round} {
    set slack [sta::worst_slack -max -corner slow]
    if {$slack >= 5.0} break
    repair_timing -setup -setup_margin 10 -repair_tns 20 -max_passes 4 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    set changed 1
    read_extraction
    puts "second pass, setup sizing round $round, timed on the extraction:"
    report_slack
    if {[sta::worst_slack -max -corner slow] < $slack + 0.1} break
  }
  set hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min($hold, [sta::worst_slack -min])}]
  set_case_analysis 0 [get_ports scan_en]
  if {$changed || $hold < 0.0} {
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin 3 -max_buffer_percent 5
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 3 -max_buffer_percent 5
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  }
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
} else {
  # repair
  # Changed nets are timed on the placement estimate, while the SPEF times
  # every other net. A resized driver of a long net then loses the net's
  # extracted delay to a shorter estimate: in run R6 the setup repair here
  # read +30 ps where extraction of its route read -33 ps. Setup is therefore
  # first repaired by sizing alone, in rounds: a resized driver keeps its net,
  # pins and routed wire, so the SPEF read again after each round times it as
  # routed, and the next round sees the slack that extraction will read. Pin
  # swaps are left out, since they move a net to another pin. Slew repair and
  # a last setup repair with 30 ps in hand follow, for what sizing cannot
  # mend; it removes no buffer, so the shift session's hold buffers stay.
  # Delay cells are allowed for hold alone, and the chain links are repaired
  # with scan_en free, as in the repair stage.
  # On run R6's routed database three rounds took the extracted worst setup
  # slack from -57.8 ps to -4.1 ps; on R7's six took it from -49 to -6.7 ps,
  # gaining 4 to 11 ps a round, so up to ten are run, until it is met.
  for {set round 1} {$round <= 10} {incr round} {
    repair_timing -setup -setup_margin 10 -repair_tns 20 -max_passes 4 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    read_extraction
    puts "setup sizing round $round, timed on the extraction:"
    report_slack
    if {[sta::worst_slack -max -corner slow] >= 0.0} break
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # In run R7 this last repair, with buffering, read +30 ps and extraction
  # of its route -12 ps, against -6.7 ps after the sizing rounds: it runs
  # only where sizing has not met setup.
  set sized_slack [sta::worst_slack -max -corner slow]
  puts "setup after sizing and slew repair: $sized_slack"
  if {$sized_slack < 0.0} {
    repair_timing -setup -setup_margin 30 -repair_tns 20 -max_passes 4 -skip_buffer_removal
  }
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 3 -max_buffer_percent 5
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 3 -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# legal places for new and resized cells alone
set locked {}
set moving 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moving
  }
}
puts "cells added or resized: $moving"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slack

# nets whose pins changed or moved
set db [ord::get_db]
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
if {$mode eq "shift"} {
  write_db $build/$shift_odb
  exit
}
if {$pass == 2 && ![dict size $dirty] && !$unwired} {
  puts "second pass: no cell changed, and the first pass's route stands"
  write_db $build/eco.odb
  exit
}

# global routes for every net
# Within global_route -start_incremental the resizer stops on pins that the
# routes restored from the guides do not reach (RSZ-0074, GRT-0703), so the
# guides are made again from the repaired placement. Nets that keep their
# wires are not routed from them.
global_route -congestion_iterations 100 -congestion_report_file $build/eco_congestion.rpt

# detailed route of the nets without wires
# Nets that keep their wires are left alone in the first passes. A kept net
# can still stop the router with DRT-1231 (a pin without access point); its
# wires are then removed too and the route is run again. Run again in the
# session that stopped, the router keeps stale markers that no pass clears
# (709 of them), so each route runs in an openroad session of its own.
set placed $build/eco_placed.odb
set log $build/eco_droute$pass.log
for {set round 1} {1} {incr round} {
  write_db $placed
  set ::env(TPF_ECO_PLACED) $placed
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $log [info script] >@ stdout 2>@ stderr}]
  unset ::env(TPF_ECO_PLACED)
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
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "DRT-1231 on $pin: wires of [$net getName] removed"
  }
}

# the second pass, in an openroad session of its own
if {$pass == 1} {
  set ::env(TPF_ECO_PASS) 2
  exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $build/eco_pass2.log [info script] >@ stdout 2>@ stderr
  unset ::env(TPF_ECO_PASS)
}
