source flow/common.tcl
read_db $build/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# swap plain flops for scan flops
# The scan flop has two more pins, so odb can't swap the master in place. A
# new instance takes the name and the connections, and the old one goes.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  $inst rename "${name}_plain"
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  lappend flops $flop
}
global_connect
puts "scan flops [llength $flops]"

# clock domain of each flop
# The tree is traced from the flop through clock gates and buffers to the
# clock mux, whose functional input names the domain.
set domain_of_net {}
foreach clock {clk_mc clk_mesh clk_fab} {
  dict set domain_of_net [[$block findBTerm $clock] getNet] $clock
}
set domains {clk_mc {} clk_mesh {} clk_fab {}}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  set domain ""
  while {$domain eq "" && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [dict exists $domain_of_net [$iterm getNet]]} {
          set domain [dict get $domain_of_net [$iterm getNet]]
        }
      }
      break
    }
  }
  if {$domain eq ""} {
    error "no clock domain found for [$flop getName]"
  }
  dict lappend domains $domain $flop
}

# locations for stitching
stage_settings constraints/shift.sdc
global_placement -density 0.65

# chains: six in clk_mc, one each in clk_mesh and clk_fab
# Each domain is cut into vertical strips of equal count, and each strip is
# walked in 5 um bands, alternating direction.
set chains {}
foreach {domain count} {clk_mc 6 clk_mesh 1 clk_fab 1} {
  set members [lsort -real -index 1 [lmap flop [dict get $domains $domain] {list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]}]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set keyed {}
    foreach member [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {
      lassign $member flop x y
      set band [expr {int($y / [ord::microns_to_dbu 5.0])}]
      lappend keyed [list $flop $band [expr {$band % 2 ? -$x : $x}]]
    }
    lappend chains [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $member 0}]
  }
}

# a chain never ends on a synchronizer's first stage
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {[string match *stage1* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# stitch
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set previous [$scan_in getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # lockup latch at the chain end
  # The last flop of a short tree launches well ahead of the mean arrival of
  # all scan registers, which breaks scan_out hold in shift. A latch on that
  # flop's own clock, transparent while it is low, moves scan_out to the
  # falling edge, half a period from the tester's strobe.
  set last [lindex $chain end]
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$index"]
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  set previous [odb::dbNet_create $block "scan_end_$index"]
  [$latch findITerm Q] connect $previous

  # the rtl ties scan_out low, so its buffer and tie cell go
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set cell [[$tied getFirstOutput] getInst]
    set input [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tied
    set tied [expr {$input eq "" ? "NULL" : $input}]
  }
  puts "chain $index: [llength $chain] flops, ends at [$last getName] and [$latch getName]"
  incr index
}

# area entering placement, for the floorplan check
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
odb::dbDoubleProperty_create $block start_cell_area $start_area

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held high, so the shift check leaves scan_en free, timed like a scan port.
unset_case_analysis [get_ports scan_en]
set_input_delay 4000 -clock scan_clk [get_ports scan_en]
check_constraints

write_db $build/scan.odb
