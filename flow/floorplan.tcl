source flow/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}
read_verilog $build/synth.v
link_design tpf

set db [ord::get_db]
set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

# frozen core of 2,863 sites by 916 rows, derived in doc/plan.rst
set width [expr {2863 * $site_width}]
set height [expr {916 * $row_height}]

# outline
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl
stage_settings constraints/func.sdc

set left $margin
set bottom $margin
set right [expr {$margin + $width}]
set top [expr {$margin + $height}]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

proc place_at {inst x y orientation} {
  global site_width row_height
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y $row_height]] -orientation $orientation
}

# index cache, north-east with its pins facing west and its read pins north
set index [dict get $macros fakeram7_2048x39]
lassign [macro_size $index] index_width index_height
place_at $index [expr {$right - $index_width}] [expr {$top - $index_height}] MX

# data banks above the south port band, two pairs facing across their pin channels
set band 16.2
set channel 20.0
set gap [expr {2 * $halo}]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros fakeram_256x128]]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_bottom [expr {$bottom + $band}]
set bank_top [expr {$bank_bottom + $bank_height}]
set x $left
set bank_x {}
foreach bank $banks orientation {MY R0 MY R0} space [list $channel $gap $channel 0] {
  place_at $bank $x $bank_bottom $orientation
  lappend bank_x $x
  set x [expr {$x + $bank_width + $space}]
}
set pair_a [list $left [expr {[lindex $bank_x 1] + $bank_width}]]
set pair_b [list [lindex $bank_x 2] [expr {[lindex $bank_x 3] + $bank_width}]]
if {[lindex $pair_b 1] + 2 * $halo > $right - $index_width} {
  error "bank row reaches the index cache's pin channel"
}

# tag array and replay buffer back to back in the middle
set tag [dict get $macros fakeram7_256x34]
set buffer [dict get $macros fakeregfile_128x64]
lassign [macro_size $tag] tag_width tag_height
set middle_x [expr {($left + $right - $index_width) / 2}]
set middle_y [expr {max(($bottom + $top) / 2, $bank_top + 2 * $halo + $tag_height / 2)}]
# a site apart, since neither width is a whole number of sites
place_at $tag [expr {$middle_x - $tag_width - $site_width}] [expr {$middle_y - $tag_height / 2}] R0
place_at $buffer [expr {$middle_x + $site_width}] [expr {$middle_y - $tag_height / 2}] MY

# channel between the pairs' backs carries no logic
set blockage [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {[lindex $pair_a 1]}]] [ord::microns_to_dbu $bank_bottom] \
  [ord::microns_to_dbu [lindex $pair_b 0]] [ord::microns_to_dbu $bank_top]]

# macros legal
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "[$inst getName] is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# pins
# Pins are spread evenly over a stretch of one side and alternate between
# two layers, each on its own routing track.
proc place_side {names side layers low high} {
  global block margin die_width die_height
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$side in {north south}} {
      lassign [$grid getGridPatternX 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
    }
    set origin [expr {$origin / 1e3}]
    set pitch [expr {$pitch / 1e3}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    set width [expr {[$layer getWidth] / 1e3}]
    switch $side {
      north {set location [list $along $die_height]; set size [list $width 0.4]}
      south {set location [list $along 0]; set size [list $width 0.4]}
      west {set location [list 0 $along]; set size [list 0.4 $width]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# mesh link, north
set mesh_pins [concat [bits mesh_miss_addr 0 19] clk_mesh rst_mesh_n mesh_miss_valid mesh_miss_ready [bits mesh_miss_addr 20 39]]
place_side $mesh_pins north {M5 M3} [expr {$left + 0.2 * $width}] [expr {$right - $index_width - $halo}]

# controller, south, data bits under their bank pair
foreach pair [list $pair_a $pair_b] low {0 256} {
  set names {}
  for {set bit $low} {$bit < $low + 256} {incr bit} {
    lappend names "mc_rd_data\[$bit\]" "mc_md_wdata\[$bit\]"
  }
  place_side $names south {M3 M5} {*}$pair
}
place_side {clk_mc rst_mc_n} south {M5 M3} [lindex $pair_a 1] [lindex $pair_b 0]
set controller_pins [concat mc_pf_valid mc_pf_ready [bits mc_pf_addr 0 39] mc_md_valid mc_md_write mc_md_ready \
  [bits mc_md_tag 0 3] [bits mc_md_addr 0 39] [bits mc_dq_level 0 5] mc_rd_valid [bits mc_rd_tag 0 3]]
place_side $controller_pins south {M3 M5} [expr {[lindex $pair_b 1] + $halo}] [expr {$right - 1.0}]

# ahb-lite and test, west
set ahb_pins [concat ahb_hsel ahb_hwrite [bits ahb_haddr 0 11] [bits ahb_htrans 0 1] [bits ahb_hsize 0 2] ahb_hready \
  [bits ahb_hwdata 0 15] clk_fab rst_fab_n [bits ahb_hwdata 16 31] ahb_hreadyout ahb_hresp [bits ahb_hrdata 0 31]]
set test_pins [concat scan_clk test_mode scan_en [bits scan_in 0 7] [bits scan_out 0 7]]
set west_low [expr {$bank_top + 2 * $halo}]
set west_split [expr {$west_low + 0.8 * ($top - $west_low)}]
place_side $ahb_pins west {M4 M6} $west_low $west_split
place_side $test_pins west {M4 M6} $west_split [expr {$top - 1.0}]

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}

source flow/taps.tcl

write_db $build/floorplan.odb
