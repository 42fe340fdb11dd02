# Repair after the clock tree
# Port delays count from the mean clock arrival once the tree exists, so the
# constraints are read again before setup and hold repair.
set ::clock_tree_built 1
source $::env(COPY_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
