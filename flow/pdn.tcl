source flow/common.tcl
read_db $build/floorplan.odb
stage_settings constraints/func.sdc
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and core straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# grid layers
# The deck allows at most 2 um of width on M8 and M9, so these layers get
# many narrow straps. The M9 pitch divides the 50 um bump pitch, so every
# bump pad covers the same three straps of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.44 -spacing 1.06 -pitch 5.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the deck's cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro straps
# Every macro has M4 supply bars across its whole width, so M5 straps at
# any pitch land on all of them. The tag array and the replay buffer draw
# about twice a bank's current per area, so their straps are twice as dense.
# All straps start 1.08 um inside the macro, because those two macros abut
# and each one's halo would otherwise cut the other's outer straps.
foreach {grid cells pitch} {
  macros_narrow {fakeram7_256x34 fakeregfile_128x64} 2.16
  macros_wide {fakeram7_2048x39 fakeram_256x128} 4.32
} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -cells $cells -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.08
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# every supply pin on its net, and both grids whole
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "supply pins not connected: [lrange $floating 0 20]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/grid_$net.rpt
}

write_db $build/pdn.odb
