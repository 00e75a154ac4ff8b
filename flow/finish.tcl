set ::corners {slow fast}
source flow/common.tcl
read_db $build/eco_clock.odb
set ::clock_tree_built 1
stage_settings constraints/func.sdc

# fill every row; the taps stay
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

# A Verilog netlist shares one name space between instances and nets, and
# the clock stages name some buffers and their output nets alike.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
