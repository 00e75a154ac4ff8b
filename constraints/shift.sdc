# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode passes scan_clk through the three clock muxes and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# scan flop data inputs
# Every scan flop takes SE from scan_en, which is 1 in shift, and an SDFH
# with SE at 1 loads SI alone (its Liberty next state is !SI on QN, whatever
# D holds). Nothing that reaches a D pin is captured in shift, so hold is cut
# from every register to the D pins of the scan flops, and setup stays timed.
# Paths from the ports keep their hold check. The cut matters for the
# functional crossings, which become scan_clk paths across three trees here.
# The scan shift simulation (scripts/scan_shift.py) checks that every scan
# flop takes SE from scan_en through buffers alone, and flushes every chain
# on the gate-level netlist with D driven by the functional logic. A capture
# cycle on scan_clk is not covered by this mode.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only
set macro_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports, west
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
# The tester drives and strobes every other port on scan_clk as well, with
# the same budget as the scan ports. mesh_miss_ready is driven by a register
# on the clk_mesh tree, which in shift carries scan_clk through the mesh
# clock mux: flow/scan_balance.tcl delays the scan_clk input of that mux so
# that the tree's registers are clocked near the mean scan_clk arrival.
set functional_inputs [get_ports {rst_mc_n rst_mesh_n rst_fab_n mesh_miss_valid mesh_miss_addr[*] mc_pf_ready mc_md_ready mc_dq_level[*] mc_rd_valid mc_rd_tag[*] mc_rd_data[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {mesh_miss_ready mc_pf_valid mc_pf_addr[*] mc_md_valid mc_md_write mc_md_tag[*] mc_md_addr[*] mc_md_wdata[*] ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$scan_clock -max 4000 $functional_inputs
set_input_delay {*}$scan_clock -min 0 $functional_inputs
set_output_delay {*}$scan_clock -max 4000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 $functional_outputs

