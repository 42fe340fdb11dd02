# Copy partition after its ECO: the frozen layout with the RTL change of
# eco/error_return.patch made by eco/error_return.tcl
include = "signoff/tdma_copy.limits.toml"
design = "designs/tdma_copy.json"

[vars]
frozen = "build/tdma_copy/final.def"
eco = "build/tdma_copy/eco"

# The synthesis of the changed RTL is the reference of the equivalence check
[files]
synth = "$eco/synth/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# One NOR3 is added and one AND3 is fed from it, so the logic differs from
# the frozen layout's; the rest of it must stand as it was
[frozen]
start = "$frozen"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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
sdc = ["constraints/tdma_copy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdma_copy_shift.sdc"]

# Scan is stitched in the layout; test_mode gates each chain onto scan_out
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# Bits 31:27 of a command are reserved and ignored (DOTTEREL-TDMA interface,
# Copy command), so synthesis leaves them unread
[[allow]]
what = "unread_input"
names = ["cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]"]
reason = "reserved command bits 31:27, which the partition ignores"

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Core side: the block budgets plus 35 ps of top-level port buffer and wire.
# The constraints hold core inputs (cmd_*, spad_grant*) from 5 ps before the
# mean arrival (-min -5) and give the bank grant its rebudgeted 678 ps
# ("Copy partition floorplan and port budgets", "Core side"); the bars are
# those figures.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [-0.005, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "spad_wr_*"
modes = ["func"]
output_ns = [0.0, 0.648]

[[timing.port]]
name = "spad_grant*"
modes = ["func"]
input_ns = [-0.005, 0.678]

[[timing.port]]
name = "bar_*"
modes = ["func"]
output_ns = [0.0, 0.415]

# Spine side: each register-to-register path split by floorplan distance,
# then rebudgeted from flat timing ("Copy partition floorplan and port
# budgets", "Spine side")
[[timing.port]]
name = "spine_ret_*"
modes = ["func"]
input_ns = [0.030, 0.700]

[[timing.port]]
name = "spine_trk_*"
modes = ["func"]
input_ns = [0.030, 0.588]

[[timing.port]]
name = "spine_sec_*"
modes = ["func"]
input_ns = [0.030, 0.648]
output_ns = [0.0, 0.724]

[[timing.port]]
name = "spine_free_*"
modes = ["func"]
output_ns = [0.0, 0.628]

[[timing.port]]
name = "spine_err*"
modes = ["func"]
output_ns = [0.0, 0.644]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.030, 0.760]

# Scan ports are static in the functional mode; their budget keeps the path
# from test_mode through the scan output gate within one period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Scan shift at 100 MHz: every timed port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]
