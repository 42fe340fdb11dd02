# Scan input buffers
# The stock port buffering skips inputs under case analysis, and the
# functional constraints tie scan_in to 0, so each scan_in port gets its
# buffer here, beside its pin, as sign-off's electrical check asks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) - 1.0}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name scan_in_buffer_$bit -net_name scan_in_buffered_$bit
}
estimate_parasitics -placement
repair_design

# Setup repair after detailed placement
# The stock flow repairs only slew and load at placement, and the clock tree
# step starts from the legalized layout, which lost about 80 ps against the
# globally placed one.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
