set ::corners {slow fast}
source flow/common.tcl
# clock cells are the fastest flavor, since every stage counts against the
# insertion window
if {![info exists clock_vt]} {
  set clock_vt SL
}
read_db $build/placed.odb
stage_settings constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] drives nothing"
}

proc move_toward {inst point inset} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# clock muxes beside their pins
# Each clock enters through the mux that selects scan_clk in test mode, so
# the mux is the root of its tree and belongs at the pin.
set inset [ord::microns_to_dbu 3.0]
set roots {}
foreach clock {clk_mc clk_mesh clk_fab} {
  set mux [load_of [[$block findBTerm $clock] getNet]]
  move_toward $mux [pin_center $clock] $inset
  $mux swapMaster [$db findMaster AO21x2_ASAP7_75t_$clock_vt]
  dict set roots $clock [[$mux findITerm Y] getNet]
}
set scan_gate [load_of [[$block findBTerm scan_clk] getNet]]
move_toward $scan_gate [pin_center scan_clk] $inset

# port buffers
# Every port gets a buffer at its pin. The command skips inputs held by case
# analysis, so test_mode and scan_en are freed for it.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# macro clock pins come off the tree
# The schedule stage hangs each one back on it through its own buffer, at the
# tap that gives the registers' target, so no macro carries an offset.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clock_pins [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# gate level
# Every register hangs from a leaf driver of at most 20 registers in one
# neighbourhood: a clock gate, or for free-running registers a buffer. The
# tree then balances the leaf drivers alone, so gated and free branches match.
# Gates are cloned for this, and the copies share the enable.
proc bisect {members limit {span 1e12}} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $members] <= $limit && ([llength $members] <= 2 || $width <= $span)} {
    return [list $members]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

proc register_loads {net} {
  set members {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm $x $y]
  }
  return $members
}

proc group_center {group} {
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc move_group {group net} {
  foreach member $group {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# A group also splits while it is wider than 20 um, since a long leaf net
# makes its delay differ from the others.
set leaf_limit 20
set leaf_span [ord::microns_to_dbu 20.0]
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [bisect [register_loads $gated] $leaf_limit $leaf_span] {
    set master [$db findMaster ICGx[expr {[llength $group] > 10 ? 3 : 2}]_ASAP7_75t_$clock_vt]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      [$copy findITerm GCLK] connect $net
      move_group $group $net
      incr clones
    }
    lassign [group_center $group] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}

set leaves 0
foreach clock {clk_mc clk_mesh clk_fab} {
  set root [dict get $roots $clock]
  set index 0
  foreach group [bisect [register_loads $root] $leaf_limit $leaf_span] {
    set leaf [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_$clock_vt] ${clock}_leaf_$index]
    set net [odb::dbNet_create $block ${clock}_leaf_$index]
    [$leaf findITerm A] connect $root
    [$leaf findITerm Y] connect $net
    move_group $group $net
    lassign [group_center $group] x y
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    incr index
    incr leaves
  }
}
global_connect
puts "clock gates [llength $gates], copies added $clones, leaf buffers $leaves"
detailed_placement

# clk_mc distribution
# The leaf drivers are halved at the median of the longer side, the same
# number of times for every branch, and each half gets a buffer at its
# centre driven by the buffer of the half that it came from. Every leaf
# driver then lies below the same cells, with equal counts at every split,
# so only the wire between the centres differs.
proc split_half {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc mean_point {members} {
  set total_x 0
  set total_y 0
  foreach member $members {
    incr total_x [lindex $member 1]
    incr total_y [lindex $member 2]
  }
  return [list [expr {$total_x / [llength $members]}] [expr {$total_y / [llength $members]}]]
}

proc place_buffer {master name point} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lassign $point x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

proc split_times {members times path} {
  if {$times == 0} {
    return [list [list $path $members]]
  }
  set groups {}
  set side 0
  foreach half [split_half $members] {
    lappend groups {*}[split_times $half [expr {$times - 1}] ${path}$side]
    incr side
  }
  return $groups
}

proc build_branch {input members level path} {
  global tree_cells tree_splits
  if {$level == [llength $tree_splits]} {
    move_group $members [[$input findITerm Y] getNet]
    return
  }
  foreach group [split_times $members [lindex $tree_splits $level] $path] {
    lassign $group name half
    lassign [place_buffer [lindex $tree_cells $level] clk_mc_tree_$name [mean_point $half]] buffer net
    [$buffer findITerm A] connect [[$input findITerm Y] getNet]
    build_branch $buffer $half [expr {$level + 1}] $name
  }
}

set mc_root [dict get $roots clk_mc]
set members {}
foreach iterm [$mc_root getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend members [list $iterm $x $y]
}

# Seven splits leave about 9 leaf drivers below each last buffer. With six
# (run R5), the last buffers' nets reached leaf drivers up to 35 um away, and
# the clock gates at their far ends made the late tail of the arrivals; the
# seventh level also adds the 23 ps of insertion that the routed arrivals of
# R5 lacked. Quarters below the top levels saved cells but spread the
# arrivals by 45 ps where a group's four parts lay at unequal distance around
# the macros.
if {![info exists tree_splits]} {
  set tree_splits {1 1 1 1 1 1 1}
}
if {![info exists tree_cells]} {
  set tree_cells {BUFx24 BUFx16f BUFx16f BUFx16f BUFx12f BUFx12f BUFx12f}
}
set tree_cells [lmap cell $tree_cells {string cat $cell _ASAP7_75t_ $clock_vt}]

# the trunk runs from a buffer beside the mux to the root at the centre
lassign [pin_center clk_mc] pin_x pin_y
set center [mean_point $members]
lassign [place_buffer BUFx24_ASAP7_75t_$clock_vt clk_mc_trunk [list $pin_x [expr {$pin_y + 3000}]]] trunk trunk_net
lassign [place_buffer BUFx24_ASAP7_75t_$clock_vt clk_mc_tree_root $center] root root_net
[$trunk findITerm A] connect $mc_root
[$root findITerm A] connect $trunk_net
foreach member $members {
  [lindex $member 0] disconnect
}
build_branch $root $members 0 ""
puts "clk_mc tree: [llength $members] leaf drivers below splits $tree_splits, root at $center (dbu)"

# nets added here are clock nets, so that routing and the wire estimate
# treat those above the leaves as such
foreach net [$block getNets] {
  if {[string match clk_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement

# trees
# clk_mesh and clk_fab get a tree down to their leaf drivers, which are all
# sinks of one tree with no allowance for the delay below them.
set tree_nets [list [[dict get $roots clk_mesh] getName] [[dict get $roots clk_fab] getName]]
if {![info exists clustering]} {
  set clustering {}
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_$clock_vt \
  -buf_list [list BUFx12f_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt] \
  -sink_clustering_enable {*}$clustering -no_insertion_delay -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $build/cts.odb
