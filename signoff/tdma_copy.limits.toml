# DOTTEREL-TDMA copy partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the partition's estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 54% utilization. The frozen design routes with
# 7,784 um2 of cells, taps and macros, so the core is 14,414 um2 and the die,
# with its 1.08 um ring, about 14,950 um2; 1% is left for the repair that a
# smaller outline adds.
[[goal]]
figure = "die_area_um2"
max = 15100
