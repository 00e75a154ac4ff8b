set block [ord::get_db_block]
set db [ord::get_db]

proc through_buffers {net} {
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $loads
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $loads
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan clock gate
# scan_clk passes one gate at its pin and then runs to the three clock muxes
# at their own pins. The gate is far too weak for those wires, and no later
# repair sees them because test_mode holds them in both modes.
set gate_loads [through_buffers [[$block findBTerm scan_clk] getNet]]
if {[llength $gate_loads] != 1} {
  error "scan_clk reaches [llength $gate_loads] cells, not one gate"
}
set scan_gate [[lindex $gate_loads 0] getInst]
set gate_net [[$scan_gate findITerm Y] getNet]
set mux_pins {}
foreach clock {clk_mc clk_mesh clk_fab} {
  set mux [[lindex [through_buffers [[$block findBTerm $clock] getNet]] 0] getInst]
  set pin [lmap iterm [$mux getITerms] {expr {[$iterm getNet] eq $gate_net ? $iterm : [continue]}}]
  if {[llength $pin] != 1} {
    error "the $clock mux [$mux getName] takes the scan clock gate on [llength $pin] pins"
  }
  dict set mux_pins $clock [lindex $pin 0]
}

# scan clock branches
# Each mux gets its own branch of clock buffers from the gate, one beside
# the mux and one every 80 um back toward the gate, so that no wire is long.
# The cells are the tree's own, and the nets are clock nets for routing.
# insert_buffer stops on parasitics that predate an odb edit, so they are
# estimated again first
estimate_parasitics -placement
set clock_buffer BUFx12f_ASAP7_75t_SL
set spacing [ord::microns_to_dbu 80.0]
set scan_clock_nets [list $gate_net]
lassign [center_of $scan_gate] gate_x gate_y
dict for {clock mux_pin} $mux_pins {
  lassign [center_of [$mux_pin getInst]] mux_x mux_y
  set length [expr {abs($mux_x - $gate_x) + abs($mux_y - $gate_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set load [get_pins [[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {1.0 - double($stage) / $stages}]
    set x [ord::dbu_to_microns [expr {int($gate_x + $fraction * ($mux_x - $gate_x))}]]
    set y [ord::dbu_to_microns [expr {int($gate_y + $fraction * ($mux_y - $gate_y))}]]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $load -location [list $x $y] \
      -buffer_name scan_$clock -net_name scan_$clock]
    set load [get_pins [get_full_name $buffer]/A]
    lappend scan_clock_nets [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  }
  puts "scan clock to the $clock mux: $stages buffers over [ord::dbu_to_microns $length] um"
}
foreach net $scan_clock_nets {
  $net setSigType CLOCK
}

# the gate now drives three branches
replace_cell [get_cells [$scan_gate getName]] AND2x6_ASAP7_75t_SL
estimate_parasitics -placement

# test_mode and scan_en fanout
# Both are held by case analysis in every mode, which hides their nets from
# repair_design, so they are freed for one repair and then held at 0 again,
# as the functional constraints of this session hold them. The scan clock
# nets built above are kept out of it.
set kept [get_nets [lmap net $scan_clock_nets {$net getName}]]
set_dont_touch $kept
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
unset_dont_touch $kept
