# Setup repair on the global routes
# The placement estimate took the long spine wires (multicast pool, sector
# intake, core inputs) 100 ps too fast, and the ECO on the routed layout,
# buffering them after detailed routing, left the router 903 faults and some
# nets detoured by 500 ps. Setup is repaired here instead, on the global
# routes' parasitics, before detailed routing; the ECO only resizes.
estimate_parasitics -global_routing
repair_timing_helper -setup -sequence "size,buffer,vt_swap" -skip_pin_swap -skip_gate_cloning
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
