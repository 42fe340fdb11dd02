# Setup repair after detailed placement
# The stock flow repairs only slew and load at placement, and the clock tree
# step starts from the legalized layout, which lost about 80 ps against the
# globally placed one.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
