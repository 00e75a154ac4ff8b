# netlist and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}
read_verilog $views/tpf.v
link_design tpf
foreach corner $::corners {
  if {[llength $::corners] > 1} {
    read_spef -corner $corner $views/tpf.spef
  } else {
    read_spef $views/tpf.spef
  }
}
