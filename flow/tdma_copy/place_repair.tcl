# Setup repair at placement
# The stock flow only repairs slew and load here. Timing is repaired too, so
# that the placed slack already reflects the port budgets.
estimate_parasitics -placement
repair_timing_helper -setup
