# tdma_cluster functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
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

# Functional mode
# The layout flow sets SDC_TEST_FREE to leave both test inputs free, so that
# repair also sees the scan shift paths and builds the scan enable tree.
if {![info exists ::env(SDC_TEST_FREE)]} {
  # test_mode = 0 keeps the reset synchronizers in the path and the scan outputs at 0
  set_case_analysis 0 [get_ports test_mode]
  # scan_en = 0 selects functional data at every scan flop and clock gate
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Core copy command
set_input_delay {*}$clk_outside -max 425 [get_ports {core*_cmd_valid core*_cmd_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {core*_cmd_valid core*_cmd_data*}]
set_output_delay {*}$clk_outside -max 425 [get_ports core*_cmd_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports core*_cmd_ready]

# Core scratchpad write and bank grant
set_output_delay {*}$clk_outside -max 613 [get_ports core*_spad_wr_*]
set_output_delay {*}$clk_outside -min 0 [get_ports core*_spad_wr_*]
set_input_delay {*}$clk_outside -max 613 [get_ports core*_spad_grant*]
set_input_delay {*}$clk_outside -min 0 [get_ports core*_spad_grant*]

# Core barrier update
set_output_delay {*}$clk_outside -max 380 [get_ports core*_bar_*]
set_output_delay {*}$clk_outside -min 0 [get_ports core*_bar_*]

# Network request and return
set_input_delay {*}$clk_outside -max 470 [get_ports {net_req_credit net_ret*_valid net_ret*_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {net_req_credit net_ret*_valid net_ret*_data*}]
set_output_delay {*}$clk_outside -max 470 [get_ports {net_req_valid net_req_data* net_ret*_credit}]
set_output_delay {*}$clk_outside -min 0 [get_ports {net_req_valid net_req_data* net_ret*_credit}]

# AHB-Lite and its reset
set_input_delay {*}$hclk_outside -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$hclk_outside -max 1000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# The register crossing between clk and hclk passes through two-flop
# synchronizers for the request and acknowledge, and its address, data and
# response are held stable across the handshake. Bound those paths to one clk
# period so that the held data settles before the synchronized strobe uses it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan ports carry no data in this mode. scan_in reaches only scan-data pins,
# which scan_en = 0 deselects, so it is tied here to keep the partitions' scan
# pins out of the search. scan_out is 0 while test_mode is 0, but the
# partitions' timing views do not show that gate, so its paths are cut. Both
# are timed in shift.
set_case_analysis 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$hclk_outside -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[19]}]
set_false_path -to [get_ports scan_out*]

# rst_n is asserted asynchronously and enters the clk domain only through its
# synchronizer. It is referred to clk with no delay so that the bound below
# times it, and it is held to one clk period instead of a budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
