# Hold repair on the global routes
# The repair after the clock tree works on placement estimates, and the
# routed top still missed hold by up to 23 ps at the fast corner. The other
# repairs at global route stay off (see config.mk).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
