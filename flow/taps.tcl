# rows within a halo of a macro are cut, so no cell can sit in its keep-out
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

set tap_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL_ASAP7_75t_L]]
puts "taps $tap_count"
