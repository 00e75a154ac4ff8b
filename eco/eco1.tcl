# functional ECO of release 1.1 on release 1.0's final database
set ::corners {slow fast}
source flow/common.tcl
set start $::env(ECO1_START)
set block_name tpf

# detailed route, in the session that this script starts below
if {[info exists ::env(ECO1_PLACED)]} {
  read_db $::env(ECO1_PLACED)
  set ::clock_tree_built 1
  stage_settings constraints/func.sdc
  detailed_route -output_drc $build/eco1_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [drt::detailed_route_num_drvs]
  if {$markers > 0} {
    write_db $build/eco1_failed.odb
    error "detailed route left $markers markers, see $build/eco1_drc.rpt"
  }
  write_db $build/routed.odb
  exit
}

read_db $start
set ::clock_tree_built 1
stage_settings constraints/func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
source $build/edit.tcl
remove_fillers

# cells and pins as release 1.0 has them
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [concat \
    [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# The database keeps the netlist's escaped names with / [ and ] escaped.
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}
proc find_inst {name} {
  [ord::get_db_block] findInst [db_name $name]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# a net of the edit in the database
# Release nets are found by the instance and pin that drive them in the
# release netlist, which the database keeps. An input port is taken behind
# its port buffer, so that the port still drives one buffer alone.
proc resolve {reference} {
  global block
  lassign $reference kind name pin net_name
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [find_inst $name]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      } else {
        set net [$block findNet [db_name $net_name]]
        if {$net eq "NULL" && [regexp {^(.*)\[(\d+)\]$} $net_name - base bit]} {
          set net [$block findNet "[db_name $base]\[$bit\]"]
        }
      }
      if {$net eq "NULL"} {
        error "no net in the database for $name/$pin ($net_name)"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [output_net [[lindex $loads 0] getInst]]
      }
      return $net
    }
  }
  error "unread reference $reference"
}

# new cells
# A new register's clock pin is connected once the register is placed.
set added {}
set clock_pins {}
foreach cell $eco_cells {
  lassign $cell name master_name connections original
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach {pin reference} $connections {
    if {[lindex $reference 0] eq "clock"} {
      lappend clock_pins [list $inst $pin [lindex $reference 1]]
      continue
    }
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $inst
}

# end points onto the new logic
# An output port is driven through its port buffer, whose input is moved.
set replaced {}
foreach point $eco_points {
  if {[lindex $point 0] eq "cell"} {
    lassign $point - name pin reference
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the database"
    }
    set iterm [$inst findITerm $pin]
  } else {
    lassign $point - name reference
    set driver [[[$block findBTerm $name] getNet] getITerms]
    set buffers [lmap iterm $driver {expr {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
    if {[llength $buffers] != 1} {
      error "output port $name has no single port buffer"
    }
    set iterm [lindex [lmap item [[lindex $buffers 0] getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}] 0]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference]
  if {$old ne "NULL"} {
    lappend replaced $old
  }
}
puts "eco1: [llength $added] cells added, [llength $eco_points] end points moved onto them"

# logic that only the moved end points read
set removable {^(?!(DFF|SDF|ICG|DLL|DHL|TAPCELL|FILLER|fake))}
set removed {}
set pending $replaced
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  if {![regexp $removable [[$driver getMaster] getName]] || [lsearch -exact $added $driver] >= 0} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[lsearch -exact $pending $input] < 0} {
      lappend pending $input
    }
  }
}
puts "eco1: [llength $removed] cells of the replaced logic removed"

# new cells start where their connections are, then go to the nearest legal site
set unplaced $added
for {set round 0} {$round < 4 && [llength $unplaced]} {incr round} {
  set later {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [lsearch -exact $unplaced $peer] >= 0} continue
        set box [$peer getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      lappend later $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $later
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells connect to nothing placed"
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new registers on the clk_mc tree
# Each hangs on the nearest free-running leaf buffer that keeps the tree's
# rules, at most 20 registers a leaf and 20 um across its registers.
proc leaf_box {net extra} {
  set xs {}
  set ys {}
  set count 0
  foreach iterm [concat [$net getITerms] $extra] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    incr count
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  list $count [expr {max($x1 - $x0, $y1 - $y0)}] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
set leaves [lmap inst [$block getInsts] {expr {[string match clk_mc_leaf_* [$inst getName]] ? [output_net $inst] : [continue]}}]
set hung {}
foreach item $clock_pins {
  lassign $item inst pin clock
  if {$clock ne "clk_mc_core"} {
    error "[$inst getName]: a new register on $clock, which the edit does not hang"
  }
  set iterm [$inst findITerm $pin]
  set box [$inst getBBox]
  set best NULL
  set best_distance 1e18
  foreach net $leaves {
    lassign [leaf_box $net [list $iterm]] count span x y
    if {$count > 20 || $span > [ord::microns_to_dbu 20.0]} continue
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "[$inst getName]: no clk_mc leaf within 20 registers and 20 um"
  }
  $iterm connect $best
  lappend hung [list [$inst getName] [$best getName]]
}
puts "eco1: [llength $hung] new registers hung on leaf drivers"

# record of the edit
set file [open $build/eco1_cells.txt w]
foreach inst $added {
  puts $file [list added [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach item $removed {
  puts $file [list removed {*}$item]
}
foreach item $hung {
  puts $file [list clock {*}$item]
}
close $file

# nets whose pins changed lose their wires
set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $build/eco1_nets.txt w]
puts $file [join [lsort [dict keys $dirty]] \n]
close $file
puts "eco1: [dict size $dirty] nets to route"

# global routes for every net, detailed route of the nets without wires
# As in flow/eco.tcl, each detailed route runs in a session of its own, and
# a kept net that stops the router with DRT-1231 loses its wires too.
global_route -congestion_iterations 100 -congestion_report_file $build/eco1_congestion.rpt
set placed $build/eco1_placed.odb
set log $build/eco1_droute.log
for {set round 1} {1} {incr round} {
  write_db $placed
  set ::env(ECO1_PLACED) $placed
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(TPF_THREADS) -log $log [info script] >@ stdout 2>@ stderr}]
  unset ::env(ECO1_PLACED)
  if {!$failed} {
    break
  }
  set file [open $log]
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![llength $stuck] || $round == 8} {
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
