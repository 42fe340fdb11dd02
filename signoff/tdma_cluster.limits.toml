# DOTTEREL-TDMA cluster (top level): the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                      # twice the spine's estimate of 14,000

[limits]
ir_drop_pct = 2.0                  # the top grid's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943               # crossings and asynchronous inputs: one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core*_spad_wr_*"
modes = ["func"]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "core*_spad_grant*"
modes = ["func"]
input_ns = [0.0, 0.613]

[[timing.port]]
name = "core*_cmd_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "core*_bar_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "hresetn"                   # deasserted in step with hclk, as the AHB-Lite inputs
modes = ["func"]
input_ns = [0.0, 1.0]

# scan shift at 100 MHz: every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_mcast_tile_cycles"   # FIGURE mcast_tile_cycles from the workload run
max = 256

# two returned sectors per cycle, with two and with four cores copying
[[goal]]
figure = "bench_return_rate_2core_x100"
min = 200

[[goal]]
figure = "bench_return_rate_4core_x100"
min = 200

# Outline at RTL freeze: four partitions at their 54% outline (about
# 15,050 um2 each), the spine channel, the pair channel, the edge strips and
# the bands as placed at the freeze give about 75,500 um2; 2% is left for
# the spine's bands.
[[goal]]
figure = "die_area_um2"
max = 77000
