# scan_clk into the clk_mesh tree, balanced in shift
# In shift each of the three trees carries scan_clk through its clock mux.
# The clk_mc tree, which holds most registers and so the mean scan_clk
# arrival, is about 300 ps longer than the clk_mesh tree, and the port
# budgets of shift count from that mean. mesh_miss_ready, driven by a
# register on the clk_mesh tree, then needs about 300 ps of hold delay at its
# output, where its functional budget leaves 410 ps of the 909 ps clk_mesh
# period: in run R6 such hold buffers broke functional setup. Here a chain of
# buffers goes on the scan_clk input of the clk_mesh mux alone, which no
# functional path passes, at the end of the scan clock branch that the
# repair stage builds from the scan clock gate to that mux
# (flow/test_nets.tcl), until the clk_mesh registers are clocked in shift
# within 20 ps before the mean scan_clk arrival (slow corner, placement
# estimate). Their shift inputs, mesh_miss_valid and mesh_miss_addr, are then
# captured as late as the clk_mc registers capture theirs, and take hold
# repair as those do.
set ::corners {slow}
source flow/common.tcl
read_db $build/repaired.odb
set ::clock_tree_built 1
stage_settings constraints/shift.sdc
# scan_en is freed and timed as an input, as in flow/shift_hold.tcl, because
# the timer passes no edge through a clock gate whose SE is held at 1.
unset_case_analysis [get_ports scan_en]
set_input_delay 4000 -clock scan_clk [get_ports scan_en]
estimate_parasitics -placement
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# the clk_mesh mux: the first cell after the port buffers of clk_mesh
set net [[$block findBTerm clk_mesh] getNet]
while {1} {
  set loads [input_loads $net]
  if {[llength $loads] != 1} {
    error "clk_mesh: [llength $loads] loads on [$net getName], where one mux or buffer was expected"
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  set net [[$inst findITerm Y] getNet]
}
set mux $inst
puts "clk_mesh mux: [$mux getName] ([[$mux getMaster] getName])"

# its scan_clk input: found by walking forward from the scan_clk port
set scan_pin ""
set front [list [[$block findBTerm scan_clk] getNet]]
for {set depth 0} {$depth < 16 && $scan_pin eq ""} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {$inst eq $mux} {
        set scan_pin $iterm
        break
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set front $next
}
if {$scan_pin eq ""} {
  error "no path from scan_clk to [$mux getName] within 16 cells"
}
puts "scan_clk input of the clk_mesh mux: [pin_name $scan_pin]"

# registers clocked through the mux: clock pins below its clock cells
proc tree_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [input_loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|ICG|INV|HB)} $master]} {
          set out [[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
          # the database keeps the escapes of the netlist's names, the timer not
          lappend sinks [string map {\\ {}} [pin_name $iterm]]
        }
      }
    }
    set front $next
  }
  return $sinks
}
set mesh_sinks [tree_sinks [[$mux findITerm Y] getNet]]
if {[llength $mesh_sinks] < 100} {
  error "only [llength $mesh_sinks] clock pins found below [$mux getName]"
}
set mesh_set [dict create]
foreach pin $mesh_sinks {
  dict set mesh_set $pin 1
}

# mean scan_clk latency of the clk_mesh registers and of all registers, in
# ps, as constraints/shift.sdc measures it (/opt/signoff/sdc.tcl: each
# register's active edge, midway between early and late)
proc shift_means {} {
  lassign [::clock_arrival::measure scan_clk] name pins means
  set mesh_total 0.0
  set mesh_count 0
  dict for {pin corners} $pins {
    if {[dict exists $::mesh_set [string map {\\ {}} [get_full_name $pin]]]} {
      set mesh_total [expr {$mesh_total + [lindex $corners 1]}]
      incr mesh_count
    }
  }
  if {$mesh_count < 100} {
    error "only $mesh_count clk_mesh registers are clocked by scan_clk"
  }
  return [list [expr {$mesh_total / $mesh_count * 1e12}] [expr {[lindex $means 1] * 1e12}] [dict size $pins] $mesh_count]
}

set location [$mux getLocation]
set x [ord::dbu_to_microns [lindex $location 0]]
set y [ord::dbu_to_microns [lindex $location 1]]
set added 0
while {1} {
  lassign [shift_means] mesh_mean all_mean all_count mesh_count
  puts [format "shift, slow corner: %d buffers, %d clk_mesh registers at %.1f ps, all %d registers at %.1f ps" \
    $added $mesh_count $mesh_mean $all_count $all_mean]
  if {$mesh_mean >= $all_mean - 20.0} break
  if {$added >= 40} {
    error "40 buffers did not bring the clk_mesh registers near the mean scan_clk arrival"
  }
  incr added
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins [get_pins [pin_name $scan_pin]] -location [list $x $y] \
    -buffer_name scan_mesh_delay_$added -net_name scan_mesh_delay_net_$added
  # clock nets, as the branches are, for their routing layers
  [$scan_pin getNet] setSigType CLOCK
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
lassign [shift_means] mesh_mean all_mean
puts [format "clk_mesh scan delay: %d buffers, clk_mesh registers at %.1f ps, all registers at %.1f ps" \
  $added $mesh_mean $all_mean]
write_db $build/repaired.odb
