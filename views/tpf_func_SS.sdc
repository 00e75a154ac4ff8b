###############################################################################
# Created by write_sdc
###############################################################################
current_design tpf
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_mc -period 1250.0000 [get_ports {clk_mc}]
set_clock_uncertainty -setup 35.0000 clk_mc
set_clock_uncertainty -hold 8.0000 clk_mc
set_propagated_clock [get_clocks {clk_mc}]
create_clock -name clk_mesh -period 909.0000 [get_ports {clk_mesh}]
set_clock_uncertainty -setup 25.0000 clk_mesh
set_clock_uncertainty -hold 8.0000 clk_mesh
set_propagated_clock [get_clocks {clk_mesh}]
create_clock -name clk_fab -period 2500.0000 [get_ports {clk_fab}]
set_clock_uncertainty -setup 60.0000 clk_fab
set_clock_uncertainty -hold 8.0000 clk_fab
set_propagated_clock [get_clocks {clk_fab}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hready}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hready}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsel}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[0]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[1]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[2]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[3]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[4]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[5]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_dq_level[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_ready}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_ready}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[0]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[100]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[101]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[102]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[103]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[104]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[105]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[106]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[107]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[108]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[109]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[10]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[110]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[111]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[112]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[113]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[114]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[115]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[116]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[117]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[118]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[119]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[11]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[120]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[121]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[122]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[123]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[124]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[125]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[126]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[127]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[128]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[128]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[129]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[129]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[12]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[130]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[130]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[131]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[131]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[132]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[132]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[133]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[133]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[134]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[134]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[135]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[135]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[136]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[136]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[137]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[137]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[138]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[138]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[139]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[139]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[13]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[140]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[140]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[141]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[141]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[142]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[142]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[143]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[143]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[144]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[144]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[145]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[145]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[146]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[146]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[147]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[147]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[148]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[148]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[149]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[149]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[14]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[150]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[150]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[151]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[151]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[152]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[152]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[153]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[153]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[154]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[154]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[155]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[155]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[156]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[156]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[157]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[157]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[158]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[158]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[159]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[159]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[15]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[160]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[160]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[161]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[161]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[162]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[162]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[163]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[163]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[164]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[164]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[165]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[165]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[166]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[166]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[167]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[167]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[168]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[168]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[169]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[169]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[16]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[170]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[170]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[171]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[171]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[172]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[172]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[173]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[173]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[174]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[174]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[175]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[175]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[176]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[176]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[177]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[177]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[178]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[178]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[179]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[179]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[17]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[180]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[180]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[181]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[181]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[182]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[182]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[183]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[183]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[184]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[184]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[185]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[185]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[186]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[186]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[187]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[187]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[188]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[188]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[189]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[189]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[18]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[190]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[190]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[191]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[191]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[192]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[192]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[193]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[193]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[194]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[194]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[195]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[195]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[196]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[196]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[197]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[197]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[198]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[198]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[199]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[199]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[19]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[1]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[200]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[200]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[201]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[201]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[202]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[202]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[203]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[203]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[204]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[204]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[205]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[205]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[206]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[206]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[207]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[207]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[208]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[208]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[209]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[209]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[20]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[210]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[210]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[211]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[211]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[212]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[212]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[213]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[213]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[214]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[214]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[215]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[215]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[216]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[216]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[217]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[217]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[218]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[218]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[219]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[219]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[21]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[220]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[220]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[221]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[221]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[222]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[222]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[223]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[223]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[224]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[224]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[225]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[225]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[226]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[226]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[227]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[227]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[228]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[228]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[229]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[229]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[22]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[230]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[230]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[231]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[231]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[232]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[232]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[233]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[233]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[234]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[234]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[235]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[235]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[236]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[236]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[237]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[237]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[238]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[238]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[239]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[239]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[23]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[240]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[240]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[241]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[241]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[242]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[242]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[243]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[243]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[244]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[244]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[245]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[245]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[246]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[246]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[247]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[247]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[248]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[248]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[249]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[249]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[24]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[250]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[250]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[251]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[251]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[252]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[252]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[253]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[253]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[254]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[254]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[255]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[255]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[256]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[256]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[257]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[257]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[258]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[258]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[259]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[259]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[25]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[260]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[260]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[261]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[261]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[262]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[262]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[263]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[263]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[264]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[264]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[265]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[265]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[266]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[266]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[267]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[267]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[268]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[268]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[269]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[269]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[26]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[270]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[270]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[271]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[271]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[272]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[272]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[273]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[273]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[274]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[274]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[275]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[275]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[276]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[276]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[277]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[277]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[278]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[278]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[279]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[279]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[27]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[280]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[280]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[281]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[281]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[282]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[282]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[283]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[283]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[284]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[284]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[285]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[285]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[286]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[286]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[287]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[287]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[288]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[288]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[289]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[289]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[28]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[290]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[290]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[291]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[291]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[292]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[292]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[293]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[293]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[294]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[294]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[295]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[295]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[296]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[296]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[297]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[297]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[298]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[298]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[299]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[299]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[29]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[2]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[300]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[300]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[301]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[301]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[302]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[302]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[303]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[303]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[304]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[304]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[305]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[305]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[306]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[306]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[307]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[307]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[308]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[308]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[309]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[309]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[30]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[310]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[310]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[311]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[311]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[312]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[312]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[313]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[313]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[314]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[314]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[315]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[315]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[316]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[316]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[317]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[317]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[318]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[318]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[319]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[319]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[31]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[320]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[320]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[321]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[321]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[322]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[322]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[323]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[323]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[324]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[324]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[325]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[325]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[326]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[326]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[327]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[327]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[328]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[328]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[329]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[329]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[32]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[330]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[330]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[331]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[331]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[332]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[332]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[333]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[333]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[334]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[334]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[335]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[335]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[336]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[336]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[337]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[337]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[338]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[338]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[339]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[339]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[33]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[340]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[340]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[341]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[341]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[342]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[342]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[343]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[343]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[344]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[344]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[345]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[345]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[346]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[346]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[347]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[347]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[348]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[348]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[349]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[349]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[34]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[350]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[350]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[351]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[351]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[352]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[352]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[353]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[353]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[354]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[354]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[355]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[355]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[356]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[356]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[357]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[357]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[358]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[358]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[359]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[359]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[35]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[360]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[360]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[361]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[361]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[362]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[362]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[363]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[363]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[364]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[364]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[365]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[365]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[366]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[366]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[367]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[367]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[368]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[368]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[369]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[369]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[36]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[370]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[370]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[371]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[371]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[372]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[372]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[373]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[373]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[374]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[374]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[375]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[375]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[376]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[376]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[377]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[377]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[378]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[378]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[379]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[379]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[37]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[380]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[380]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[381]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[381]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[382]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[382]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[383]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[383]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[384]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[384]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[385]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[385]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[386]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[386]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[387]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[387]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[388]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[388]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[389]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[389]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[38]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[390]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[390]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[391]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[391]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[392]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[392]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[393]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[393]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[394]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[394]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[395]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[395]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[396]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[396]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[397]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[397]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[398]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[398]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[399]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[399]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[39]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[3]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[400]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[400]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[401]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[401]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[402]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[402]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[403]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[403]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[404]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[404]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[405]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[405]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[406]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[406]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[407]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[407]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[408]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[408]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[409]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[409]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[40]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[410]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[410]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[411]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[411]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[412]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[412]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[413]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[413]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[414]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[414]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[415]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[415]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[416]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[416]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[417]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[417]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[418]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[418]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[419]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[419]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[41]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[420]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[420]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[421]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[421]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[422]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[422]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[423]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[423]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[424]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[424]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[425]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[425]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[426]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[426]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[427]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[427]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[428]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[428]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[429]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[429]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[42]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[430]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[430]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[431]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[431]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[432]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[432]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[433]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[433]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[434]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[434]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[435]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[435]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[436]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[436]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[437]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[437]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[438]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[438]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[439]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[439]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[43]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[440]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[440]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[441]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[441]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[442]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[442]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[443]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[443]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[444]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[444]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[445]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[445]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[446]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[446]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[447]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[447]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[448]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[448]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[449]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[449]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[44]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[450]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[450]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[451]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[451]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[452]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[452]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[453]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[453]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[454]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[454]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[455]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[455]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[456]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[456]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[457]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[457]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[458]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[458]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[459]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[459]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[45]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[460]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[460]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[461]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[461]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[462]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[462]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[463]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[463]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[464]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[464]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[465]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[465]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[466]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[466]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[467]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[467]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[468]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[468]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[469]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[469]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[46]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[470]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[470]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[471]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[471]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[472]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[472]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[473]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[473]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[474]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[474]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[475]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[475]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[476]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[476]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[477]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[477]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[478]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[478]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[479]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[479]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[47]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[480]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[480]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[481]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[481]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[482]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[482]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[483]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[483]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[484]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[484]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[485]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[485]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[486]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[486]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[487]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[487]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[488]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[488]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[489]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[489]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[48]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[490]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[490]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[491]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[491]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[492]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[492]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[493]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[493]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[494]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[494]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[495]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[495]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[496]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[496]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[497]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[497]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[498]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[498]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[499]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[499]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[49]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[4]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[500]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[500]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[501]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[501]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[502]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[502]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[503]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[503]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[504]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[504]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[505]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[505]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[506]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[506]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[507]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[507]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[508]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[508]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[509]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[509]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[50]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[510]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[510]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[511]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[511]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[51]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[52]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[53]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[54]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[55]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[56]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[57]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[58]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[59]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[5]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[60]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[61]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[62]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[63]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[64]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[65]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[66]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[67]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[68]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[69]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[6]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[70]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[71]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[72]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[73]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[74]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[75]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[76]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[77]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[78]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[79]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[7]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[80]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[81]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[82]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[83]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[84]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[85]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[86]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[87]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[88]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[89]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[8]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[90]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[91]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[92]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[93]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[94]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[95]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[96]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[97]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[98]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[99]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[9]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[0]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[1]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[2]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[3]}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_tag[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_valid}]
set_input_delay 625.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_rd_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[0]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[10]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[11]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[12]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[13]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[14]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[15]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[16]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[17]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[18]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[19]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[1]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[20]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[21]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[22]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[23]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[24]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[25]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[26]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[27]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[28]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[29]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[2]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[30]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[31]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[32]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[33]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[34]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[35]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[36]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[37]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[38]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[39]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[3]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[4]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[5]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[6]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[7]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[8]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[9]}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_valid}]
set_input_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -add_delay [get_ports {rst_fab_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -add_delay [get_ports {rst_mc_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -add_delay [get_ports {rst_mesh_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 1375.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {ahb_hresp}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[0]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[10]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[11]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[12]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[13]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[14]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[15]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[16]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[17]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[18]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[19]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[1]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[20]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[21]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[22]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[23]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[24]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[25]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[26]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[27]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[28]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[29]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[2]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[30]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[31]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[32]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[33]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[34]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[35]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[36]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[37]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[38]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[39]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[3]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[4]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[5]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[6]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[7]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[8]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[9]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_addr[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[0]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[1]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[2]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[3]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_tag[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_valid}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[0]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[100]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[101]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[102]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[103]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[104]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[105]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[106]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[107]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[108]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[109]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[10]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[110]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[111]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[112]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[113]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[114]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[115]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[116]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[117]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[118]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[119]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[11]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[120]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[121]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[122]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[123]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[124]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[125]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[126]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[127]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[128]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[129]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[12]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[130]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[131]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[132]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[133]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[134]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[135]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[136]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[137]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[138]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[139]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[13]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[140]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[141]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[142]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[143]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[144]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[145]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[146]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[147]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[148]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[149]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[14]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[150]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[151]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[152]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[153]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[154]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[155]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[156]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[157]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[158]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[159]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[15]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[160]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[161]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[162]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[163]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[164]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[165]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[166]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[167]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[168]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[169]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[16]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[170]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[171]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[172]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[173]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[174]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[175]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[176]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[177]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[178]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[179]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[17]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[180]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[180]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[181]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[181]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[182]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[182]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[183]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[183]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[184]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[184]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[185]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[185]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[186]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[186]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[187]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[187]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[188]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[188]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[189]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[189]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[18]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[190]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[190]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[191]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[191]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[192]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[192]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[193]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[193]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[194]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[194]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[195]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[195]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[196]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[196]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[197]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[197]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[198]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[198]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[199]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[199]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[19]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[1]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[200]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[200]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[201]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[201]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[202]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[202]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[203]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[203]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[204]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[204]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[205]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[205]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[206]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[206]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[207]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[207]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[208]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[208]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[209]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[209]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[20]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[210]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[210]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[211]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[211]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[212]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[212]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[213]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[213]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[214]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[214]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[215]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[215]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[216]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[216]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[217]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[217]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[218]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[218]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[219]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[219]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[21]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[220]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[220]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[221]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[221]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[222]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[222]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[223]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[223]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[224]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[224]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[225]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[225]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[226]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[226]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[227]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[227]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[228]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[228]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[229]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[229]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[22]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[230]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[230]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[231]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[231]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[232]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[232]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[233]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[233]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[234]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[234]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[235]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[235]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[236]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[236]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[237]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[237]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[238]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[238]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[239]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[239]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[23]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[240]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[240]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[241]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[241]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[242]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[242]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[243]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[243]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[244]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[244]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[245]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[245]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[246]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[246]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[247]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[247]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[248]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[248]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[249]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[249]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[24]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[250]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[250]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[251]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[251]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[252]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[252]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[253]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[253]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[254]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[254]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[255]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[255]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[256]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[256]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[257]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[257]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[258]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[258]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[259]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[259]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[25]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[260]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[260]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[261]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[261]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[262]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[262]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[263]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[263]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[264]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[264]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[265]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[265]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[266]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[266]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[267]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[267]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[268]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[268]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[269]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[269]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[26]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[270]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[270]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[271]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[271]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[272]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[272]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[273]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[273]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[274]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[274]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[275]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[275]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[276]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[276]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[277]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[277]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[278]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[278]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[279]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[279]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[27]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[280]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[280]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[281]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[281]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[282]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[282]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[283]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[283]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[284]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[284]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[285]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[285]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[286]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[286]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[287]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[287]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[288]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[288]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[289]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[289]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[28]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[290]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[290]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[291]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[291]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[292]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[292]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[293]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[293]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[294]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[294]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[295]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[295]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[296]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[296]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[297]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[297]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[298]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[298]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[299]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[299]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[29]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[2]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[300]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[300]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[301]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[301]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[302]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[302]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[303]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[303]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[304]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[304]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[305]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[305]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[306]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[306]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[307]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[307]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[308]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[308]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[309]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[309]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[30]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[310]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[310]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[311]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[311]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[312]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[312]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[313]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[313]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[314]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[314]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[315]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[315]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[316]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[316]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[317]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[317]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[318]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[318]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[319]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[319]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[31]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[320]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[320]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[321]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[321]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[322]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[322]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[323]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[323]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[324]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[324]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[325]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[325]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[326]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[326]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[327]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[327]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[328]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[328]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[329]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[329]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[32]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[330]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[330]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[331]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[331]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[332]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[332]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[333]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[333]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[334]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[334]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[335]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[335]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[336]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[336]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[337]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[337]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[338]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[338]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[339]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[339]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[33]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[340]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[340]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[341]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[341]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[342]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[342]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[343]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[343]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[344]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[344]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[345]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[345]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[346]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[346]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[347]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[347]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[348]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[348]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[349]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[349]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[34]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[350]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[350]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[351]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[351]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[352]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[352]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[353]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[353]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[354]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[354]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[355]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[355]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[356]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[356]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[357]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[357]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[358]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[358]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[359]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[359]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[35]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[360]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[360]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[361]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[361]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[362]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[362]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[363]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[363]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[364]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[364]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[365]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[365]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[366]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[366]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[367]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[367]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[368]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[368]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[369]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[369]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[36]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[370]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[370]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[371]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[371]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[372]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[372]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[373]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[373]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[374]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[374]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[375]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[375]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[376]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[376]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[377]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[377]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[378]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[378]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[379]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[379]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[37]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[380]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[380]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[381]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[381]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[382]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[382]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[383]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[383]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[384]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[384]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[385]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[385]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[386]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[386]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[387]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[387]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[388]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[388]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[389]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[389]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[38]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[390]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[390]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[391]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[391]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[392]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[392]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[393]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[393]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[394]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[394]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[395]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[395]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[396]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[396]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[397]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[397]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[398]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[398]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[399]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[399]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[39]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[3]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[400]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[400]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[401]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[401]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[402]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[402]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[403]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[403]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[404]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[404]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[405]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[405]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[406]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[406]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[407]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[407]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[408]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[408]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[409]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[409]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[40]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[410]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[410]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[411]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[411]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[412]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[412]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[413]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[413]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[414]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[414]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[415]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[415]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[416]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[416]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[417]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[417]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[418]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[418]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[419]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[419]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[41]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[420]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[420]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[421]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[421]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[422]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[422]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[423]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[423]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[424]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[424]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[425]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[425]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[426]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[426]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[427]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[427]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[428]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[428]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[429]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[429]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[42]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[430]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[430]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[431]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[431]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[432]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[432]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[433]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[433]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[434]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[434]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[435]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[435]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[436]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[436]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[437]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[437]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[438]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[438]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[439]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[439]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[43]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[440]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[440]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[441]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[441]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[442]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[442]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[443]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[443]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[444]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[444]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[445]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[445]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[446]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[446]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[447]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[447]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[448]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[448]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[449]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[449]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[44]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[450]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[450]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[451]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[451]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[452]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[452]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[453]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[453]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[454]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[454]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[455]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[455]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[456]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[456]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[457]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[457]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[458]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[458]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[459]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[459]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[45]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[460]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[460]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[461]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[461]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[462]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[462]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[463]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[463]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[464]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[464]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[465]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[465]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[466]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[466]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[467]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[467]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[468]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[468]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[469]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[469]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[46]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[470]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[470]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[471]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[471]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[472]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[472]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[473]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[473]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[474]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[474]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[475]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[475]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[476]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[476]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[477]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[477]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[478]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[478]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[479]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[479]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[47]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[480]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[480]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[481]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[481]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[482]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[482]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[483]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[483]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[484]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[484]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[485]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[485]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[486]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[486]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[487]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[487]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[488]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[488]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[489]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[489]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[48]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[490]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[490]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[491]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[491]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[492]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[492]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[493]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[493]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[494]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[494]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[495]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[495]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[496]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[496]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[497]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[497]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[498]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[498]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[499]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[499]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[49]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[4]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[500]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[500]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[501]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[501]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[502]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[502]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[503]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[503]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[504]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[504]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[505]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[505]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[506]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[506]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[507]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[507]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[508]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[508]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[509]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[509]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[50]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[510]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[510]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[511]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[511]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[51]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[52]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[53]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[54]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[55]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[56]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[57]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[58]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[59]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[5]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[60]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[61]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[62]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[63]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[64]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[65]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[66]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[67]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[68]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[69]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[6]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[70]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[71]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[72]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[73]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[74]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[75]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[76]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[77]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[78]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[79]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[7]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[80]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[81]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[82]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[83]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[84]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[85]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[86]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[87]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[88]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[89]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[8]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[90]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[91]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[92]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[93]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[94]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[95]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[96]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[97]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[98]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[99]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[9]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_wdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_write}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_md_write}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[0]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[10]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[11]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[12]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[13]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[14]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[15]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[16]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[17]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[18]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[19]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[1]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[20]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[21]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[22]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[23]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[24]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[25]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[26]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[27]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[28]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[29]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[2]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[30]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[31]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[32]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[33]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[34]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[35]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[36]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[37]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[38]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[39]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[3]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[4]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[5]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[6]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[7]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[8]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[9]}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_addr[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_valid}]
set_output_delay 500.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {mc_pf_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_ready}]
set_output_delay 410.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {mesh_miss_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mc}] -min -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_mc}] -max -add_delay -reference_pin [get_pins {u_config/u_counters/snapshot_counts[509]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_mesh}] -min -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_mesh}] -max -add_delay -reference_pin [get_pins {u_ingress/g_entry[14].addr[36]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_fab}] -min -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_fab}] -max -add_delay -reference_pin [get_pins {u_config/u_ahb/counts_copy[193]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ingress/g_entry[0].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[9]$_DFF_P_}]]\
    -to [list [get_cells {u_ingress/miss_addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[9]$_DFF_P_}]] 909.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_mc}]\
    -to [list [get_cells {u_ingress/u_read_sync/stage1[0]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[1]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[2]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[3]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[4]$_SDFF_PP0_}]] 625.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_mc}]\
    -to [get_clocks {clk_fab}] 1250.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_mesh}]\
    -to [list [get_cells {u_ingress/u_write_sync/stage1[0]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[1]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[2]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[3]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[4]$_SDFF_PP0_}]] 454.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_fab}]\
    -to [get_clocks {clk_mc}] 1250.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_fab_n}] 1250.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_mc_n}]\
           [get_ports {rst_mesh_n}]] 909.0000
set_false_path -hold\
    -from [list [get_cells {u_ingress/g_entry[0].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[0].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[10].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[11].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[12].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[13].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[14].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[15].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[1].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[2].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[3].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[4].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[5].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[6].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[7].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[8].addr[9]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/g_entry[9].addr[9]$_DFF_P_}]]\
    -to [list [get_cells {u_ingress/miss_addr[0]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[10]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[11]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[12]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[13]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[14]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[15]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[16]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[17]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[18]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[19]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[1]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[20]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[21]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[22]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[23]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[24]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[25]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[26]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[27]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[28]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[29]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[2]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[30]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[31]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[32]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[33]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[34]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[35]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[36]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[37]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[38]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[39]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[3]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[4]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[5]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[6]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[7]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[8]$_DFF_P_}]\
           [get_cells {u_ingress/miss_addr[9]$_DFF_P_}]]
set_false_path -hold\
    -from [get_clocks {clk_mc}]\
    -to [list [get_cells {u_ingress/u_read_sync/stage1[0]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[1]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[2]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[3]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_read_sync/stage1[4]$_SDFF_PP0_}]]
set_false_path -hold\
    -from [get_clocks {clk_mc}]\
    -to [get_clocks {clk_fab}]
set_false_path -hold\
    -from [get_clocks {clk_mesh}]\
    -to [list [get_cells {u_ingress/u_write_sync/stage1[0]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[1]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[2]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[3]$_SDFF_PP0_}]\
           [get_cells {u_ingress/u_write_sync/stage1[4]$_SDFF_PP0_}]]
set_false_path -hold\
    -from [get_clocks {clk_fab}]\
    -to [get_clocks {clk_mc}]
set_false_path -hold\
    -from [list [get_ports {rst_fab_n}]\
           [get_ports {rst_mc_n}]\
           [get_ports {rst_mesh_n}]]
set_false_path\
    -from [list [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]]
set_false_path\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {ahb_hreadyout}]
set_load -pin_load 10.0000 [get_ports {ahb_hresp}]
set_load -pin_load 10.0000 [get_ports {mc_md_valid}]
set_load -pin_load 10.0000 [get_ports {mc_md_write}]
set_load -pin_load 10.0000 [get_ports {mc_pf_valid}]
set_load -pin_load 10.0000 [get_ports {mesh_miss_ready}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[31]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[30]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[29]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[28]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[27]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[26]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[25]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[24]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[23]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[22]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[21]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[20]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[19]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[18]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[17]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[16]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[15]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[14]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[13]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[12]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[11]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[10]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[9]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[8]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[7]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[6]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[5]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[4]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[3]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[2]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[1]}]
set_load -pin_load 10.0000 [get_ports {ahb_hrdata[0]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[39]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[38]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[37]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[36]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[35]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[34]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[33]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[32]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[31]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[30]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[29]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[28]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[27]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[26]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[25]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[24]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[23]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[22]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[21]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[20]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[19]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[18]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[17]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[16]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[15]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[14]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[13]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[12]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[11]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[10]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[9]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[8]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[7]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[6]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[5]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[4]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[3]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[2]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[1]}]
set_load -pin_load 10.0000 [get_ports {mc_md_addr[0]}]
set_load -pin_load 10.0000 [get_ports {mc_md_tag[3]}]
set_load -pin_load 10.0000 [get_ports {mc_md_tag[2]}]
set_load -pin_load 10.0000 [get_ports {mc_md_tag[1]}]
set_load -pin_load 10.0000 [get_ports {mc_md_tag[0]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[511]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[510]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[509]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[508]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[507]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[506]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[505]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[504]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[503]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[502]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[501]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[500]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[499]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[498]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[497]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[496]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[495]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[494]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[493]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[492]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[491]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[490]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[489]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[488]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[487]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[486]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[485]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[484]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[483]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[482]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[481]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[480]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[479]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[478]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[477]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[476]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[475]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[474]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[473]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[472]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[471]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[470]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[469]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[468]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[467]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[466]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[465]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[464]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[463]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[462]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[461]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[460]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[459]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[458]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[457]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[456]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[455]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[454]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[453]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[452]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[451]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[450]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[449]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[448]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[447]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[446]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[445]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[444]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[443]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[442]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[441]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[440]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[439]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[438]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[437]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[436]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[435]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[434]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[433]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[432]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[431]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[430]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[429]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[428]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[427]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[426]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[425]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[424]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[423]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[422]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[421]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[420]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[419]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[418]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[417]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[416]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[415]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[414]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[413]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[412]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[411]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[410]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[409]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[408]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[407]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[406]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[405]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[404]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[403]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[402]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[401]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[400]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[399]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[398]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[397]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[396]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[395]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[394]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[393]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[392]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[391]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[390]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[389]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[388]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[387]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[386]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[385]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[384]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[383]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[382]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[381]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[380]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[379]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[378]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[377]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[376]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[375]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[374]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[373]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[372]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[371]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[370]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[369]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[368]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[367]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[366]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[365]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[364]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[363]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[362]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[361]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[360]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[359]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[358]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[357]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[356]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[355]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[354]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[353]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[352]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[351]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[350]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[349]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[348]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[347]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[346]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[345]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[344]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[343]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[342]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[341]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[340]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[339]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[338]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[337]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[336]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[335]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[334]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[333]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[332]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[331]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[330]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[329]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[328]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[327]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[326]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[325]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[324]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[323]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[322]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[321]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[320]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[319]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[318]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[317]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[316]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[315]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[314]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[313]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[312]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[311]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[310]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[309]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[308]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[307]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[306]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[305]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[304]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[303]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[302]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[301]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[300]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[299]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[298]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[297]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[296]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[295]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[294]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[293]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[292]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[291]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[290]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[289]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[288]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[287]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[286]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[285]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[284]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[283]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[282]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[281]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[280]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[279]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[278]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[277]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[276]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[275]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[274]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[273]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[272]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[271]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[270]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[269]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[268]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[267]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[266]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[265]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[264]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[263]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[262]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[261]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[260]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[259]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[258]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[257]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[256]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[255]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[254]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[253]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[252]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[251]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[250]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[249]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[248]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[247]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[246]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[245]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[244]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[243]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[242]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[241]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[240]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[239]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[238]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[237]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[236]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[235]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[234]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[233]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[232]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[231]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[230]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[229]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[228]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[227]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[226]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[225]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[224]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[223]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[222]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[221]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[220]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[219]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[218]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[217]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[216]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[215]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[214]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[213]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[212]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[211]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[210]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[209]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[208]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[207]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[206]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[205]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[204]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[203]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[202]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[201]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[200]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[199]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[198]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[197]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[196]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[195]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[194]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[193]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[192]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[191]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[190]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[189]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[188]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[187]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[186]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[185]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[184]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[183]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[182]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[181]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[180]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[179]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[178]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[177]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[176]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[175]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[174]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[173]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[172]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[171]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[170]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[169]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[168]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[167]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[166]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[165]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[164]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[163]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[162]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[161]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[160]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[159]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[158]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[157]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[156]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[155]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[154]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[153]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[152]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[151]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[150]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[149]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[148]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[147]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[146]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[145]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[144]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[143]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[142]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[141]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[140]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[139]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[138]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[137]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[136]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[135]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[134]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[133]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[132]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[131]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[130]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[129]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[128]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[127]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[126]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[125]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[124]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[123]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[122]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[121]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[120]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[119]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[118]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[117]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[116]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[115]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[114]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[113]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[112]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[111]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[110]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[109]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[108]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[107]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[106]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[105]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[104]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[103]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[102]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[101]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[100]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[99]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[98]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[97]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[96]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[95]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[94]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[93]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[92]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[91]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[90]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[89]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[88]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[87]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[86]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[85]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[84]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[83]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[82]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[81]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[80]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[79]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[78]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[77]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[76]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[75]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[74]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[73]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[72]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[71]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[70]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[69]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[68]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[67]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[66]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[65]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[64]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[63]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[62]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[61]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[60]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[59]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[58]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[57]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[56]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[55]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[54]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[53]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[52]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[51]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[50]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[49]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[48]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[47]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[46]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[45]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[44]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[43]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[42]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[41]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[40]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[39]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[38]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[37]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[36]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[35]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[34]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[33]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[32]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[31]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[30]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[29]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[28]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[27]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[26]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[25]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[24]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[23]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[22]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[21]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[20]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[19]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[18]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[17]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[16]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[15]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[14]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[13]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[12]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[11]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[10]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[9]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[8]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[7]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[6]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[5]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[4]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[3]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[2]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[1]}]
set_load -pin_load 10.0000 [get_ports {mc_md_wdata[0]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[39]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[38]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[37]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[36]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[35]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[34]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[33]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[32]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[31]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[30]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[29]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[28]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[27]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[26]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[25]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[24]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[23]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[22]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[21]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[20]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[19]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[18]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[17]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[16]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[15]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[14]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[13]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[12]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[11]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[10]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[9]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[8]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[7]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[6]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[5]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[4]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[3]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[2]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[1]}]
set_load -pin_load 10.0000 [get_ports {mc_pf_addr[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsel}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwrite}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_fab}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_mc}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_mesh}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_md_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_pf_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_fab_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_mc_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_mesh_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_haddr[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hsize[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_htrans[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_htrans[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_hwdata[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_dq_level[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_dq_level[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_dq_level[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_dq_level[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_dq_level[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_dq_level[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[511]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[510]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[509]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[508]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[507]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[506]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[505]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[504]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[503]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[502]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[501]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[500]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[499]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[498]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[497]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[496]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[495]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[494]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[493]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[492]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[491]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[490]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[489]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[488]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[487]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[486]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[485]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[484]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[483]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[482]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[481]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[480]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[479]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[478]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[477]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[476]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[475]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[474]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[473]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[472]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[471]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[470]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[469]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[468]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[467]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[466]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[465]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[464]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[463]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[462]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[461]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[460]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[459]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[458]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[457]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[456]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[455]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[454]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[453]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[452]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[451]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[450]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[449]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[448]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[447]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[446]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[445]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[444]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[443]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[442]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[441]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[440]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[439]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[438]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[437]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[436]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[435]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[434]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[433]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[432]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[431]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[430]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[429]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[428]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[427]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[426]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[425]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[424]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[423]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[422]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[421]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[420]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[419]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[418]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[417]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[416]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[415]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[414]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[413]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[412]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[411]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[410]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[409]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[408]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[407]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[406]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[405]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[404]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[403]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[402]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[401]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[400]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[399]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[398]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[397]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[396]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[395]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[394]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[393]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[392]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[391]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[390]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[389]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[388]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[387]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[386]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[385]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[384]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[383]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[382]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[381]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[380]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[379]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[378]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[377]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[376]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[375]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[374]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[373]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[372]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[371]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[370]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[369]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[368]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[367]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[366]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[365]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[364]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[363]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[362]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[361]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[360]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[359]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[358]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[357]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[356]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[355]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[354]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[353]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[352]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[351]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[350]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[349]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[348]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[347]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[346]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[345]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[344]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[343]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[342]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[341]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[340]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[339]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[338]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[337]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[336]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[335]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[334]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[333]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[332]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[331]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[330]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[329]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[328]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[327]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[326]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[325]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[324]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[323]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[322]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[321]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[320]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[319]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[318]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[317]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[316]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[315]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[314]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[313]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[312]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[311]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[310]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[309]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[308]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[307]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[306]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[305]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[304]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[303]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[302]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[301]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[300]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[299]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[298]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[297]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[296]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[295]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[294]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[293]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[292]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[291]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[290]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[289]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[288]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[287]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[286]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[285]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[284]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[283]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[282]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[281]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[280]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[279]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[278]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[277]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[276]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[275]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[274]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[273]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[272]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[271]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[270]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[269]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[268]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[267]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[266]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[265]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[264]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[263]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[262]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[261]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[260]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[259]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[258]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[257]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[256]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[255]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[254]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[253]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[252]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[251]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[250]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[249]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[248]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[247]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[246]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[245]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[244]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[243]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[242]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[241]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[240]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[239]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[238]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[237]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[236]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[235]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[234]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[233]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[232]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[231]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[230]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[229]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[228]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[227]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[226]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[225]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[224]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[223]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[222]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[221]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[220]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[219]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[218]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[217]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[216]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[215]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[214]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[213]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[212]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[211]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[210]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[209]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[208]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[207]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[206]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[205]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[204]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[203]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[202]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[201]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[200]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[199]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[198]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[197]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[196]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[195]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[194]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[193]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[192]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[191]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[190]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[189]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[188]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[187]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[186]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[185]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[184]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[183]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[182]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[181]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[180]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[179]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[178]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[177]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[176]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[175]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[174]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[173]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[172]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[171]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[170]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[169]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[168]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[167]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[166]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[165]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[164]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[163]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[162]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[161]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[160]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[159]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[158]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[157]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[156]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[155]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[154]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[153]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[152]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[151]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[150]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[149]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[148]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[147]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[146]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[145]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[144]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[143]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[142]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[141]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[140]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[139]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[138]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[137]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[136]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[135]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[134]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[133]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[132]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[131]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[130]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[129]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[128]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[127]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[126]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[125]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[124]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[123]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[122]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[121]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[120]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[119]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[118]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[117]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[116]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[115]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[114]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[113]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[112]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[111]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[110]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[109]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[108]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[107]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[106]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[105]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[104]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[103]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[102]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[101]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[100]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[99]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[98]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[97]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[96]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[95]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[94]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[93]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[92]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[91]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[90]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[89]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[88]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[87]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[86]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[85]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[84]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[83]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[82]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[81]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[80]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[79]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[78]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[77]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[76]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[75]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[74]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[73]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[72]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[71]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[70]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[69]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[68]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[67]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[66]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[65]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[64]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_tag[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_tag[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_tag[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mc_rd_tag[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mesh_miss_addr[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
###############################################################################
# Design Rules
###############################################################################
