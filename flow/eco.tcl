set ::corners {slow fast}
source flow/common.tcl

# nets whose pins no wire joins
# Shapes of a net's wire and pins are joined where they touch on one layer,
# and the plates of each via are joined. Patch rectangles are left out, which
# can only make a net look open.
proc wire_opens {block} {
  set opens {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend opens "$name: no wire"
      continue
    }
    set rule [$net getNonDefaultRule]
    array unset box
    array unset parent
    array unset cell
    set count 0
    set groups {}

    # wire shapes
    $decoder begin $wire
    set last {}
    set layer NULL
    set points {}
    set unread {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION {
          set layer [$decoder getLayer]
          set half [expr {[$layer getWidth] / 2}]
          if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
              set half [expr {max($half, [$layer_rule getWidth] / 2)}]
            }
          }
          set last {}
          if {$op == $odb::dbWireDecoder_JUNCTION} {
            set junction [$decoder getJunctionValue]
            if {![dict exists $points $junction]} {
              set unread "junction $junction before its point"
              break
            }
            set last [dict get $points $junction]
          }
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint] x y
          if {[llength $last]} {
            lassign $last x0 y0
            set box($count) [list [$layer getName] [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
              [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
            lappend groups [list $count]
            incr count
          }
          set last [list $x $y]
          dict set points [$decoder getJunctionId] $last
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign $last x y
          set plates {}
          foreach plate [$via getBoxes] {
            set plate_layer [$plate getTechLayer]
            if {[$plate_layer getType] ne "ROUTING"} {
              continue
            }
            set box($count) [list [$plate_layer getName] [expr {$x + [$plate xMin]}] [expr {$y + [$plate yMin]}] \
              [expr {$x + [$plate xMax]}] [expr {$y + [$plate yMax]}]]
            lappend plates $count
            incr count
          }
          lappend groups $plates
          set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
          set half [expr {[$layer getWidth] / 2}]
          dict set points [$decoder getJunctionId] $last
        } \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set unread "virtual or short wire"
          break
        }
    }
    set points {}
    if {$unread ne ""} {
      lappend opens "$name: $unread"
      continue
    }

    # pin shapes
    set pins {}
    foreach iterm $iterms {
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        set box($count) [list [$pin_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend shapes $count
        incr count
      }
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $shapes]
      lappend groups $shapes
    }
    foreach bterm $bterms {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          set box($count) [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          lappend shapes $count
          incr count
        }
      }
      lappend pins [list [$bterm getName] $shapes]
      lappend groups $shapes
    }

    # join touching shapes
    for {set index 0} {$index < $count} {incr index} {
      set parent($index) $index
    }
    foreach group $groups {
      set first [lindex $group 0]
      foreach member [lrange $group 1 end] {
        set parent($member) $first
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign $box($index) layer xl yl xh yh
      for {set gx [expr {$xl / 1000}]} {$gx <= $xh / 1000} {incr gx} {
        for {set gy [expr {$yl / 1000}]} {$gy <= $yh / 1000} {incr gy} {
          set key "$layer $gx $gy"
          if {[info exists cell($key)]} {
            foreach other $cell($key) {
              lassign $box($other) - oxl oyl oxh oyh
              if {$xl <= $oxh && $oxl <= $xh && $yl <= $oyh && $oyl <= $yh} {
                set a $index
                while {$parent($a) != $a} {
                  set a $parent($a)
                }
                set b $other
                while {$parent($b) != $b} {
                  set b $parent($b)
                }
                if {$a != $b} {
                  set parent([expr {max($a, $b)}]) [expr {min($a, $b)}]
                }
              }
            }
          }
          lappend cell($key) $index
        }
      }
    }

    # one group for all pins
    set roots {}
    set lost {}
    foreach pin $pins {
      lassign $pin pin_name shapes
      if {![llength $shapes]} {
        lappend lost "$pin_name (no shape)"
        continue
      }
      set root [lindex $shapes 0]
      while {$parent($root) != $root} {
        set root $parent($root)
      }
      dict lappend roots $root $pin_name
    }
    if {[dict size $roots] > 1 || [llength $lost]} {
      set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $roots]]
      lappend opens "$name: [llength $pins] pins in [dict size $roots] groups, apart: [join [concat {*}[lrange $parts 1 end] $lost] { }]"
    }
  }
  return $opens
}

# SPEF numbers a net's nodes NAME:INDEX, which the timer reads as a pin where
# an instance has the net's name, so such nets are renamed as in finish.tcl.
proc rename_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}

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

proc stop_on_opens {stage} {
  set opens [wire_opens [ord::get_db_block]]
  if {[llength $opens]} {
    puts [join [lrange $opens 0 40] \n]
    error "$stage: [llength $opens] nets have pins that no wire joins"
  }
  puts "$stage: every net's pins are joined by wire"
}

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
  if {[catch {stop_on_opens eco.odb} message]} {
    write_db $build/eco_failed.odb
    error $message
  }
  write_db $build/eco.odb
  exit
}

read_db $build/routed.odb
set ::clock_tree_built 1
stage_settings constraints/func.sdc
source flow/correlation.tcl
correlate_wire_rc
set block [ord::get_db_block]

# routed input
stop_on_opens routed.odb
puts "nets renamed apart from instances: [rename_nets]"

# copies of the routed wires
# extract_parasitics reorders every wire, and the detailed router misreads
# reordered wires (broken nets and millions of markers), so the kept nets get
# copies of their routed wires back after repair.
set routed_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
  }
}

# The kit has one set of extraction rules, read by both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef

# The resizer times a changed net of a routed design from its global route,
# and stops with RSZ-0074 on nets whose route misses pins. Without wires it
# estimates changed nets from placement, as in the repair stage, while the
# SPEF read after the estimate times every other net.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $build/routed.spef
}
report_slack

# cells and pins before repair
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

# clk_mc insertion
# The routed clk_mc tree of run R6 came out 33 ps below the placement estimate
# that the schedule stage aimed with (16 ps in R5, with one level less), so
# 3,914 sinks lay early, 254 to 270 ps, while the latest sink took 345 ps
# (scripts/check_clocks.tcl on this stage's extraction). A buffer of the
# trunk's size after the trunk buffer, driving the trunk wire, adds about
# 12 ps to every clk_mc sink, macros included; the two nets it touches are
# routed again below.
set trunk [$block findInst clk_mc_trunk]
set trunk_net [[$trunk findITerm Y] getNet]
set delay [odb::dbInst_create $block [$trunk getMaster] clk_mc_trunk_delay]
set delay_net [odb::dbNet_create $block clk_mc_trunk_delay]
$delay_net setSigType CLOCK
[$trunk findITerm Y] disconnect
[$trunk findITerm Y] connect $delay_net
[$delay findITerm A] connect $delay_net
[$delay findITerm Y] connect $trunk_net
lassign [$trunk getLocation] x y
$delay setLocation $x [expr {$y + 1080}]
$delay setPlacementStatus PLACED
global_connect
estimate_parasitics -placement
foreach corner $::corners {
  read_spef -corner $corner $build/routed.spef
}
puts "clk_mc trunk delay buffer [[$delay getMaster] getName] added after clk_mc_trunk"
report_slack

# repair
# Slew first, on the extracted nets. Changed nets are timed on the placement
# estimate, which read the worst setup path of run R5 at +0.1 ps where
# extraction of its route read -80 ps: a resized driver of a long net loses
# the net's extracted delay and gets its shorter estimate. Setup therefore
# keeps 30 ps in hand, on the worst fifth of the violating endpoints. Delay
# cells are allowed for hold alone, and the chain links are repaired with
# scan_en free, as in the repair stage.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 30 -repair_tns 20 -max_passes 4
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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
# A resized cell keeps its wires where the new master has the same pin
# shapes at the same place, as in a change of threshold voltage.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    dict set shapes [$mterm getName] [lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]
  }
  return $shapes
}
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
set log $build/eco_droute.log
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
