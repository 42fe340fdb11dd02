# Setup repair on the global routes
# The placement estimate took the long spine wires (multicast pool, sector
# intake, core inputs) 100 ps too fast, and the ECO on the routed layout,
# buffering them after detailed routing, left the router 903 faults and some
# nets detoured by 500 ps. Setup is repaired here instead, on the global
# routes' parasitics, before detailed routing; the ECO only resizes.
# GRT_SETUP_MARGIN_PS of setup is kept in hand here, against the gap between
# these estimates and sign-off that a change of grid moves (runs gA and gB of
# "Cluster closure"). The worst end here is a grant input that these
# estimates read 30 to 45 ps short and sign-off does not; with the margin
# the repair on run rY's grid resized 3,386 cells where it had resized 2,619.
estimate_parasitics -global_routing
set margin {}
if {[info exists ::env(GRT_SETUP_MARGIN_PS)] && $::env(GRT_SETUP_MARGIN_PS) ne ""} {
  set margin [list -setup_margin $::env(GRT_SETUP_MARGIN_PS)]
}
repair_timing_helper -setup -sequence "size,buffer,vt_swap" -skip_pin_swap -skip_gate_cloning {*}$margin
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
