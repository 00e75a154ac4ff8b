# Procedures of the ECO stages (flow/eco.tcl and flow/eco_clock.tcl).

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

proc stop_on_opens {stage} {
  set opens [wire_opens [ord::get_db_block]]
  if {[llength $opens]} {
    puts [join [lrange $opens 0 40] \n]
    error "$stage: [llength $opens] nets have pins that no wire joins"
  }
  puts "$stage: every net's pins are joined by wire"
}

# pin shapes of a master, by pin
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
