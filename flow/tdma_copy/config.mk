# Copy partition layout settings, by stage of the flow
# FLOW_DIR and BUILD_DIR are given by flow/tdma_copy.mk.

export DESIGN_NAME     = tdma_copy
export DESIGN_NICKNAME = tdma_copy
export PLATFORM        = asap7

# Netlist and constraints
export VERILOG_FILES       = $(BUILD_DIR)/synth/synth.v
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/synth.v
export SDC_FILE            = $(FLOW_DIR)/../../constraints/tdma_copy_func.sdc
export COPY_SDC            = $(SDC_FILE)
export SDC_TEST_FREE       = 1

# Libraries: LVT first for clock buffers and fill, RVT beside it
export ASAP7_USE_VT    = LVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan, by outline (flow/outline.mk)
ifeq ($(OUTLINE),A)
# Outline A: core 100.224 x 142.56 um (1856 sites, 528 rows), 1.08 um to the
# die edge, a die of 1.414. The site count is a multiple of 32, so that the
# right column's origin in the cluster stays on the 0.192 um grid of both M5
# and M7.
export DIE_AREA  = 0 0 102.384 144.72
export CORE_AREA = 1.08 1.08 101.304 143.64
# Repair after routing as in release 1.1 (route_eco.tcl)
export REPAIR_DONT_USE = 0
else
# Outline B: a die of 1.5 at 54%. The routed partition of outline A holds
# 7,784 um2 of cells, taps and macros; placed, it is 1.3 points below its
# routed utilization. A core of 97.632 x 147.69 um placed at 52.7% (run b1),
# so the core is 97.632 x 145.8 um (1808 sites, 540 rows), a die of
# 99.792 x 147.96 um (1.483, 14,765 um2). The top's strip width puts the
# right column's origin on the 0.192 um grid.
export DIE_AREA  = 0 0 99.792 147.96
export CORE_AREA = 1.08 1.08 98.712 146.88
# Repair after routing keeps to the dont-use list (route_eco.tcl)
export REPAIR_DONT_USE = 1
endif
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/../common/scan_swap.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 0.54
export TRACKING_X          = 60.0
# Spine-side pin strips on M6, from the west edge inward. The top's wires to
# both partitions of a column climb on M7 over the lower one and drop onto
# the strips, so the strips' length sets how many M7 tracks can serve them:
# 1,125 at 72 um against 958 wires a column ("Cluster, route").
export STRIP_LENGTH_UM     = 72.0
# Length of the strips while the cells are placed
export PLACE_STRIP_UM      = 1.0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/strip_keepout.tcl

# Supply straps, read by the grid and by the pin placement
# M5 pairs every 2.7 um: at 5.4 um the register files, which draw their 9 mW
# through the M5 straps above them, dropped 1.8% of the supply.
export STRAP_M5_PITCH   = 2.7
export STRAP_M6_PITCH   = 10.8
export STRAP_M6_WIDTH   = 0.544
export STRAP_M6_SPACING = 0.256
export STRAP_M6_OFFSET  = 2.7

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/../common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl
export PORT_BUFFER           = BUFx2_ASAP7_75t_L

# Clock tree
# A tree of BUFx12 and larger, with a skew limit that leaves room inside the
# 47 ps that port registers may stand from the mean arrival. At 20 ps the tree
# builder, balancing both corners, padded the tree to seven levels; at 30 ps
# it has five and about 30 ps less insertion.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_L
export MACRO_CLOCK_BUFFER     = BUFx16f_ASAP7_75t_L
export CTS_SKEW_LIMIT         = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Repair margins
# Setup read up to 28 ps worse after extraction than at global route, on the
# path from spine_sec_ready into the request issue, so repairs up to global
# route keep 35 ps in hand. Hold keeps 8 ps for the partition's registers
# timed flat in the cluster.
export SETUP_SLACK_MARGIN = 35
export HOLD_SLACK_MARGIN  = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ECO on the routed database, ahead of fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco.tcl

export SKIP_REPORT_METRICS = 1
