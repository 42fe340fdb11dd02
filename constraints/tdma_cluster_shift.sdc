# tdma_cluster scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Flat timing reads the partitions as their netlists, whose SRAMs have only
# a typical view. Otherwise the partitions are their timing views, whose arcs
# hold those SRAMs' typical delays. Either gets 10% each way.
if {[info exists ::env(FLAT_TIMING)]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
} else {
  set_timing_derate -early 0.90 -cell_delay [get_cells {u_part0 u_part1 u_part2 u_part3}]
  set_timing_derate -late 1.10 -cell_delay [get_cells {u_part0 u_part1 u_part2 u_part3}]
}

# Shift mode
# test_mode = 1 takes the resets past their synchronizers and opens the scan outputs
set_case_analysis 1 [get_ports test_mode]
# scan_en = 1 shifts every chain and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Ports of the clk domain, the scan chains of the partitions and the spine's
# clk registers included. test_mode bypasses the reset synchronizers, so
# rst_n is timed here as a synchronous input.
set clk_inputs [get_ports {rst_n core*_cmd_valid core*_cmd_data* core*_spad_grant* net_req_credit net_ret*_valid net_ret*_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set clk_outputs [get_ports {core*_cmd_ready core*_spad_wr_* core*_bar_* net_req_valid net_req_data* net_ret*_credit scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$clk_outside -max 2000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports of the hclk domain, with the chain of the spine's hclk registers
set hclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready hresetn scan_in[19]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[19]}]
set_input_delay {*}$hclk_outside -max 2000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 2000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# The register crossing keeps its functional bound in shift, because its
# synchronizers and held data are the same wires whatever the clocks run at.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
