# tdma_copy functional mode (times in ps, loads in fF)
set sdc_mode func

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Mode
# The layout flow sets SDC_TEST_FREE to leave both test inputs free, so that
# repair also sees the scan shift paths and builds the scan enable tree.
if {![info exists ::env(SDC_TEST_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] tdma_copy_ports.tcl]
