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
# In the functional mode test_mode is 0 and each partition's rst_n comes from
# its clk register u_reset.part_rst_q. Synthesis made the test bypass an
# OA222 with the consensus term (rst_n | part_rst_q), which a structural trace
# follows from rst_n; with test_mode at 0 the output is part_rst_q AND that
# term, which equals part_rst_q, so rst_n cannot move the pin. This entry is
# taken on its reason and is not verified by the check.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func"]
reason = "the test bypass's consensus term (rst_n | part_rst_q) is masked while test_mode is 0; the pins follow the clk register part_rst_q"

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

# In the shift mode rst_n is timed as a clk input and held high, and the
# search finds no crossing, so that mode has no entry.

# Top inputs that the logic does not read, each by the interface
# specification (doc/interface.rst, "Configuration registers" and the return
# format)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are whole words: the slave decodes ahb_haddr[11:2] only"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
         "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
         "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
         "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes ahb_haddr[11:2]; higher bits are not decoded, the system's decoder selects the slave by ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hsize"]
reason = "any transfer size reads or writes the whole register word"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both have htrans[1] set and IDLE and BUSY both clear, so bit 1 alone tells a transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "register accesses behave the same for every burst type, protection and lock; each beat is a single access"

[[allow]]
what = "unread_input"
names = ["net_ret0_data[268]", "net_ret0_data[269]", "net_ret0_data[270]", "net_ret0_data[271]",
         "net_ret0_data[272]", "net_ret0_data[273]", "net_ret0_data[274]", "net_ret0_data[275]",
         "net_ret1_data[268]", "net_ret1_data[269]", "net_ret1_data[270]", "net_ret1_data[271]",
         "net_ret1_data[272]", "net_ret1_data[273]", "net_ret1_data[274]", "net_ret1_data[275]"]
reason = "bits 275:268 of a returned sector are reserved and ignored"

# Scan chains of the spine are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the spine's four chains are stitched into the netlist after the first placement"

# Bumps at a 40 um pitch for each rail, VDD and VSS staggered by 20 um; the
# VSS column that falls past the right edge (x = 224) stands at x = 216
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
  ["M9", 24.0, 40.0], ["M9", 64.0, 40.0], ["M9", 104.0, 40.0], ["M9", 144.0, 40.0], ["M9", 184.0, 40.0], ["M9", 216.0, 40.0],
  ["M9", 24.0, 80.0], ["M9", 64.0, 80.0], ["M9", 104.0, 80.0], ["M9", 144.0, 80.0], ["M9", 184.0, 80.0], ["M9", 216.0, 80.0],
  ["M9", 24.0, 120.0], ["M9", 64.0, 120.0], ["M9", 104.0, 120.0], ["M9", 144.0, 120.0], ["M9", 184.0, 120.0], ["M9", 216.0, 120.0],
  ["M9", 24.0, 160.0], ["M9", 64.0, 160.0], ["M9", 104.0, 160.0], ["M9", 144.0, 160.0], ["M9", 184.0, 160.0], ["M9", 216.0, 160.0],
  ["M9", 24.0, 200.0], ["M9", 64.0, 200.0], ["M9", 104.0, 200.0], ["M9", 144.0, 200.0], ["M9", 184.0, 200.0], ["M9", 216.0, 200.0],
  ["M9", 24.0, 240.0], ["M9", 64.0, 240.0], ["M9", 104.0, 240.0], ["M9", 144.0, 240.0], ["M9", 184.0, 240.0], ["M9", 216.0, 240.0],
  ["M9", 24.0, 280.0], ["M9", 64.0, 280.0], ["M9", 104.0, 280.0], ["M9", 144.0, 280.0], ["M9", 184.0, 280.0], ["M9", 216.0, 280.0],
  ["M9", 24.0, 320.0], ["M9", 64.0, 320.0], ["M9", 104.0, 320.0], ["M9", 144.0, 320.0], ["M9", 184.0, 320.0], ["M9", 216.0, 320.0],
]
