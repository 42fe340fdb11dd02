# tdma_copy port budgets, read by both modes after their clock and case analysis

# Drivers and loads
# The partition's timing views are written without the driving cell, which
# the view would otherwise count into every arc, clk's included.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Earliest launch from the spine, at the fast corner. Core inputs arrive at
# the block's ports with -min 0 through the top's edge buffer alone, and the
# top's longer clock paths take more of the derates than the partition's
# own, so core inputs must hold from 5 ps before the mean. With +30 ps the
# top padded about 2,200 core inputs with hold buffers in its 1.6 um edge
# strips, and detailed routing did not close there.
set launch_min 30
set core_launch_min -5

if {$sdc_mode eq "func"} {
  set core_inputs [get_ports {cmd_valid cmd_data*}]
  set grant [get_ports spad_grant*]
  set spad_outputs [get_ports spad_wr_*]
  set barrier [get_ports bar_*]
  set return [get_ports spine_ret_*]
  set tracking [get_ports spine_trk_*]
  set sector [get_ports {spine_sec_valid spine_sec_addr* spine_sec_tag* spine_sec_mcast spine_sec_dest* spine_sec_last spine_sec_entry*}]
  set free [get_ports spine_free_*]
  set test_inputs [get_ports {test_mode scan_en scan_in*}]

  # Core command
  set_input_delay {*}$outside -max 460 $core_inputs
  set_input_delay {*}$outside -min $core_launch_min $core_inputs
  set_output_delay {*}$outside -max 460 [get_ports cmd_ready]
  set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

  # Core scratchpad write and bank grant
  set_input_delay {*}$outside -max 678 $grant
  set_input_delay {*}$outside -min $core_launch_min $grant
  set_output_delay {*}$outside -max 648 $spad_outputs
  set_output_delay {*}$outside -min 0 $spad_outputs

  # Core barrier update
  set_output_delay {*}$outside -max 415 $barrier
  set_output_delay {*}$outside -min 0 $barrier

  # Spine return, from the output registers in the channel beside the partition
  set_input_delay {*}$outside -max 700 $return
  set_input_delay {*}$outside -min $launch_min $return

  # Spine tracking writes, from the multicast pool in the bottom band
  set_input_delay {*}$outside -max 588 $tracking
  set_input_delay {*}$outside -min $launch_min $tracking

  # Spine sectors and ready, a round trip to the line grouping in the bottom band
  set_output_delay {*}$outside -max 724 $sector
  set_output_delay {*}$outside -min 0 $sector
  set_input_delay {*}$outside -max 648 [get_ports spine_sec_ready]
  set_input_delay {*}$outside -min $launch_min [get_ports spine_sec_ready]

  # Spine tag release, to the multicast pool in the bottom band
  set_output_delay {*}$outside -max 628 $free
  set_output_delay {*}$outside -min 0 $free

  # Spine error events and partition reset, to and from the top band
  set_output_delay {*}$outside -max 644 [get_ports spine_err*]
  set_output_delay {*}$outside -min 0 [get_ports spine_err*]
  set_input_delay {*}$outside -max 760 [get_ports rst_n]
  set_input_delay {*}$outside -min $launch_min [get_ports rst_n]

  # Test ports
  # They are static in this mode. The layout flow reads this file without the
  # case analysis, so they get 300 ps each way, which leaves the path from
  # test_mode through the scan output gate within one period.
  set_input_delay {*}$outside -max 300 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max 300 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  set inputs [get_ports {spine_ret_* spine_trk_* spine_sec_ready rst_n}]
  set core_inputs [get_ports {cmd_valid cmd_data* spad_grant*}]
  set test_inputs [get_ports {test_mode scan_en scan_in*}]
  set outputs [all_outputs]

  # Every port at 2 ns of the 10 ns shift period
  set_input_delay {*}$outside -max 2000 $inputs
  set_input_delay {*}$outside -min $launch_min $inputs
  set_input_delay {*}$outside -max 2000 $core_inputs
  set_input_delay {*}$outside -min $core_launch_min $core_inputs
  set_input_delay {*}$outside -max 2000 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max 2000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
