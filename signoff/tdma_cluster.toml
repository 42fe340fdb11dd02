# tdma_cluster (top level): implementation files and settings
include = "signoff/tdma_cluster.limits.toml"
design = "design.json"
related_clocks = []

# The partition's abstract as the top's layout reads it, with its routed M6
# over the spine-side pin band in place of a blockage
[vars]
partition_lef = "build/tdma_cluster/partition/tdma_copy.lef"
partition_lib_slow = "build/tdma_copy/abstract/tdma_copy_slow.lib"
partition_lib_typical = "build/tdma_copy/abstract/tdma_copy_typical.lib"
partition_lib_fast = "build/tdma_copy/abstract/tdma_copy_fast.lib"
partition_gds = "build/tdma_copy/final.gds"

[files]
synth = "build/tdma_cluster/synth/synth.v"
def = "build/tdma_cluster/final.def"
gds = "build/tdma_cluster/final.gds"

# Copy partition, hardened once and placed four times
[[macro]]
name = "tdma_copy"
lef = "$partition_lef"
gds = "$partition_gds"
lib = { slow = "$partition_lib_slow", typical = "$partition_lib_typical", fast = "$partition_lib_fast" }
model = ["rtl/tdma_pkg.sv", "rtl/tdma_sram_64x256.sv", "rtl/tdma_rf_128x64.sv", "rtl/tdma_clock_gate.sv", "rtl/tdma_copy*.sv"]

# SRAMs inside each partition
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tdma_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdma_cluster_shift.sdc"]

# Register crossing between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_offset", "u_ahb.held_write", "u_ahb.held_wdata"]
reason = "held while the request is up, and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_rdata", "u_ahb.held_error"]
reason = "held while the acknowledge is up, and read in hclk only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, taken into clk by its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.hresetn_q"]
modes = ["func"]
reason = "the bus reset, registered in hclk, copied into clk for the clk half of the register crossing"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_reset.hresetn_q"]
modes = ["shift"]
reason = "test_mode takes the clk-domain resets past their synchronizers from rst_n, which stays high while the chains shift"

# Scan chains of the spine are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the spine's four chains are stitched into the netlist after the first placement"

# Bumps at a 40 um pitch for each rail, VDD and VSS staggered by 20 um
[power]
sources.VDD = [
  ["M9", 4.0, 20.0], ["M9", 44.0, 20.0], ["M9", 84.0, 20.0], ["M9", 124.0, 20.0], ["M9", 164.0, 20.0], ["M9", 204.0, 20.0],
  ["M9", 4.0, 60.0], ["M9", 44.0, 60.0], ["M9", 84.0, 60.0], ["M9", 124.0, 60.0], ["M9", 164.0, 60.0], ["M9", 204.0, 60.0],
  ["M9", 4.0, 100.0], ["M9", 44.0, 100.0], ["M9", 84.0, 100.0], ["M9", 124.0, 100.0], ["M9", 164.0, 100.0], ["M9", 204.0, 100.0],
  ["M9", 4.0, 140.0], ["M9", 44.0, 140.0], ["M9", 84.0, 140.0], ["M9", 124.0, 140.0], ["M9", 164.0, 140.0], ["M9", 204.0, 140.0],
  ["M9", 4.0, 180.0], ["M9", 44.0, 180.0], ["M9", 84.0, 180.0], ["M9", 124.0, 180.0], ["M9", 164.0, 180.0], ["M9", 204.0, 180.0],
  ["M9", 4.0, 220.0], ["M9", 44.0, 220.0], ["M9", 84.0, 220.0], ["M9", 124.0, 220.0], ["M9", 164.0, 220.0], ["M9", 204.0, 220.0],
  ["M9", 4.0, 260.0], ["M9", 44.0, 260.0], ["M9", 84.0, 260.0], ["M9", 124.0, 260.0], ["M9", 164.0, 260.0], ["M9", 204.0, 260.0],
  ["M9", 4.0, 300.0], ["M9", 44.0, 300.0], ["M9", 84.0, 300.0], ["M9", 124.0, 300.0], ["M9", 164.0, 300.0], ["M9", 204.0, 300.0],
]
sources.VSS = [
  ["M9", 24.0, 40.0], ["M9", 64.0, 40.0], ["M9", 104.0, 40.0], ["M9", 144.0, 40.0], ["M9", 184.0, 40.0], ["M9", 224.0, 40.0],
  ["M9", 24.0, 80.0], ["M9", 64.0, 80.0], ["M9", 104.0, 80.0], ["M9", 144.0, 80.0], ["M9", 184.0, 80.0], ["M9", 224.0, 80.0],
  ["M9", 24.0, 120.0], ["M9", 64.0, 120.0], ["M9", 104.0, 120.0], ["M9", 144.0, 120.0], ["M9", 184.0, 120.0], ["M9", 224.0, 120.0],
  ["M9", 24.0, 160.0], ["M9", 64.0, 160.0], ["M9", 104.0, 160.0], ["M9", 144.0, 160.0], ["M9", 184.0, 160.0], ["M9", 224.0, 160.0],
  ["M9", 24.0, 200.0], ["M9", 64.0, 200.0], ["M9", 104.0, 200.0], ["M9", 144.0, 200.0], ["M9", 184.0, 200.0], ["M9", 224.0, 200.0],
  ["M9", 24.0, 240.0], ["M9", 64.0, 240.0], ["M9", 104.0, 240.0], ["M9", 144.0, 240.0], ["M9", 184.0, 240.0], ["M9", 224.0, 240.0],
  ["M9", 24.0, 280.0], ["M9", 64.0, 280.0], ["M9", 104.0, 280.0], ["M9", 144.0, 280.0], ["M9", 184.0, 280.0], ["M9", 224.0, 280.0],
  ["M9", 24.0, 320.0], ["M9", 64.0, 320.0], ["M9", 104.0, 320.0], ["M9", 144.0, 320.0], ["M9", 184.0, 320.0], ["M9", 224.0, 320.0],
]
