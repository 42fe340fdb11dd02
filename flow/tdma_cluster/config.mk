# tdma_cluster: spine and four copy partitions, ORFS settings by stage

TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = tdma_cluster
export DESIGN_NICKNAME = tdma_cluster
export PLATFORM = asap7

# Libraries: the slow corner, RVT first (flops and clock buffers), LVT for speed
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Partition views: its abstract, given by flow/tdma_cluster.mk
export PARTITION_LEF ?= $(TOP_ROOT)/build/tdma_copy/abstract/tdma_copy.lef
export PARTITION_LIB ?= $(TOP_ROOT)/build/tdma_copy/abstract/tdma_copy_slow.lib
export PARTITION_LIB_SLOW ?= $(PARTITION_LIB)
export PARTITION_LIB_FAST ?= $(TOP_ROOT)/build/tdma_copy/abstract/tdma_copy_fast.lib
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_LIB_FAST)

# Synthesis is run outside the flow; the flow starts from its netlist
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/tdma_cluster/synth/tdma_cluster.v
export SDC_FILE = $(TOP_ROOT)/constraints/tdma_cluster_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export SDC_TEST_FREE = 1

# Floorplan: the die follows from the partition's size and these gaps (um),
# by outline (flow/outline.mk; "Cluster floorplan" of the floorplan document)
export CORE_MARGIN_UM = 0.54
export EDGE_STRIP_UM = 3.24
ifeq ($(OUTLINE),A)
# Outline A: an 11.88 um channel between the columns, the spine's logic in
# the bands below and above the partitions.
export SPINE_CHANNEL_UM = 11.88
# With the 144.72 um partition, the upper row stays on the tracks with a pair
# channel of 2.16 um or 10.8 um. The narrower one left no room for the
# repeaters of the upper pair's buses, which went to the edge strips.
export PAIR_CHANNEL_UM = 10.8
export BOTTOM_BAND_UM = 34.56
export TOP_BAND_UM = 4.32
export PAIR_CHANNEL_OPEN_UM ?= 72.0
export SPINE_CHANNEL_CELLS = 0
# Repair at detailed placement and after routing as in release 1.1
# (place_repair.tcl, route_eco.tcl)
export REPAIR_DONT_USE = 0
else
# Outline B: the spine is a strip of its own between the columns, the full
# height of the block, and takes cells. Its width puts the right column's
# origin on the 0.192 um grid of M5 and M7 (131.328 um). The bottom band
# holds the network interface: the return input buffers with their routing
# logic, the line grouping and the request arbiter. At 17.28 um (run b1) the
# routing logic filled the strip instead. The top band holds the AHB-Lite
# slave. The pair channel is the least that puts the upper row on the M4 and
# M6 tracks, since the strip carries everything that crosses between the
# rows. The die is 234.36 x 327.384 um (1.397, 76,726 um2).
export SPINE_CHANNEL_UM = 28.296
export PAIR_CHANNEL_UM = 1.224
export BOTTOM_BAND_UM = 25.92
export TOP_BAND_UM = 4.32
export PAIR_CHANNEL_OPEN_UM ?= 0
export SPINE_CHANNEL_CELLS = 1
# Repair at detailed placement and after routing keeps to the dont-use list
export REPAIR_DONT_USE = 1
endif
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/tdma_cluster/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/tdma_cluster/floorplan.tcl
export TAPCELL_TCL = $(TOP_ROOT)/flow/tdma_cluster/taps.tcl
# Taps: the partition's own master, from its first Vt, so that one tap cell
# serves the merged layout. With the platform's default for the top's first
# Vt (TAPCELL_ASAP7_75t_R), sign-off's well check of the merged GDS counted
# only the top's master as a tap and read 1,196 of the partitions' n-wells
# as reaching none.
PARTITION_FIRST_VT := $(firstword $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(TOP_ROOT)/flow/tdma_copy/config.mk))
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PARTITION_FIRST_VT:%VT=%)
export PDN_TCL = $(TOP_ROOT)/flow/tdma_cluster/pdn.tcl
# Rows of cuts, at most, in the via stacks from M5 to M8
export PDN_STACK_MAX_ROWS ?= 7

# Routing layers: signals to M7, M8 and M9 carry supply alone
# The spine's wires leave the channel over the partitions' pin bands on the
# free M6 tracks there, and drop onto the pin strips from M7. With M7 as the
# top layer global routing does not close on the partition's abstract. The
# trial of "Cluster, route" on M8 is made with MAX_ROUTING_LAYER=M8 in the
# environment, which also narrows the M8 straps; the plan keeps M8 for
# supply, so that layout fails sign-off's layer check.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER ?= M7

export FASTROUTE_TCL = $(TOP_ROOT)/flow/tdma_cluster/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/tdma_cluster/layer_rc.tcl
# Global routing ends with a few hundred tracks over the router's reserve,
# and the layout goes on to detailed routing, which is judged by its own
# violations ("Cluster, route").
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# No repair at global route. The router's repair there buffered 51,145 nets
# (59,906 buffers) against coupling on wires over the partitions, which no
# limit asks for, and legalization then failed on 4,172 cells at 97.7% of the
# rows. Setup and hold are repaired after the clock tree. A hold repair on
# the global routes alone added 8,916 buffers, and detailed routing then
# stopped with 439 violations, 41 of them shorts.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/tdma_cluster/grt_repair.tcl
# Setup kept in hand by the repair on the global routes (ps). Without it the
# spine's longest path, the multicast pool's round robin to the upper left
# partition's sector intake, missed setup by 4.2 ps in sign-off's first pass
# on rX's grid and by 8.3 ps on a grid with five rows of cuts in its
# M5-to-M8 stacks (run rY), which the sign-off ECO could not mend by sizing.
# With 10 ps both grids pass sign-off's slack and electrical checks (runs gB
# and gA, "Cluster closure", A second grid).
export GRT_SETUP_MARGIN_PS ?= 10

# ECO on the routed database, ahead of fill, on extracted parasitics
export PRE_FILLCELL_TCL = $(TOP_ROOT)/flow/tdma_cluster/route_eco.tcl

export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/tdma_cluster/final_report.tcl

# GDS: the partition's own, merged in; its outline has none
export PARTITION_GDS ?= $(TOP_ROOT)/build/tdma_copy/final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
ifeq ($(PARTITION_GDS),)
export GDS_ALLOW_EMPTY = fake.*|tdma_copy
else
export GDS_ALLOW_EMPTY = fake.*
endif

# Placement
# No slew or setup margin: with a fifth of each slew limit and 20 ps of setup
# kept in hand, repair after the tree added 1,093 buffers and 2,200 more for
# hold, global routing went from 4,354 to 8,404 tracks over, and detailed
# routing still had 15,881 faults after 12 passes. The misses that detours
# leave are mended by the ECO on the routed database instead.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/tdma_cluster/place_banks.tcl
ifeq ($(OUTLINE),A)
# Upper output banks in the pair channels, a register every 2.7 um along a
# row (half the row)
export BANK_GAP_SITES = 25
export BANK_HALO_Y_UM = $(MACRO_ROWS_HALO_Y)
export BANK_HALO_X_UM = $(MACRO_ROWS_HALO_X)
export BANK_DROP_UM = 0
# Multicast pool at the right end of the bottom band (x, y of two corners, um),
# where route B's placer had put it; the left end gave four times the
# overflow ("Cluster at the 54% outline")
export MCAST_BOX_UM ?= 180 0.54 222.5 34.02
# Trials of "Cluster closure", off here: the registers of spine units held
# in regions of the placer (name, regular expression on the registers'
# names, x and y of two corners in um; runs rP to rT). For run rS:
#   return_buffers {^u_router\.g_entry\[[0-9]+\]\.} 33.6 0.54 179.0 17.28
#   ahb_lite {^(u_ahb|u_regs)\.} 11.6 334.26 199.6 338.58
export UNIT_REGIONS_UM ?=
else
# Outline B: each partition's output bank in the half of the strip beside
# it, a register in the row of its pin, two sites apart; the upper pair's
# half-way registers BANK_DROP_UM below their output registers
# ("Cluster floorplan", Outline B)
export BANK_GAP_SITES = 2
export BANK_HALO_Y_UM = $(MACRO_ROWS_HALO_Y)
export BANK_HALO_X_UM = $(MACRO_ROWS_HALO_X)
export BANK_DROP_UM = 60
# Multicast pool in the strip just above the bottom band
export MCAST_BOX_UM ?= 104.112 26.46 130.248 58.0
# The line grouping and the request arbiter in the bottom band under the
# request pins, the AHB-Lite slave and its registers in the top band beside
# the AHB-Lite ports. The return input buffers are left to the placer, which
# puts them in the bottom band with the routing logic that reads them: held
# there in regions of their own (run b1), they kept that logic out, which
# then filled the strip and pushed the sector intake and the tracking
# registers to the strip's top end.
export UNIT_REGIONS_UM ?= \
  network_request {^(g_group\[[0-9]\]|u_arb)\.} 105.18 0.54 129.18 25.38 \
  ahb_lite {^(u_ahb|u_regs)\.} 57.18 323.604 121.18 326.844
endif
export PRE_RESIZE_TCL = $(TOP_ROOT)/flow/tdma_cluster/wire_rc.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/tdma_cluster/wire_rc.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/tdma_cluster/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/tdma_cluster/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The builder makes the spine's tree alone. The trunk to the partitions'
# clock pins and the delay that lines the spine's registers up with the
# partitions' are built by hand after it. The partition insertion is the mean
# register latency behind its clk pin at the slow corner, from the
# partition's clock report after its tree.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/tdma_cluster/pre_cts.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/tdma_cluster/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_SKEW_LIMIT = 20
export PARTITION_INSERTION_PS ?= 185.8
# Output banks fed from the trunk's branch point rather than the tree
ifeq ($(OUTLINE),A)
export CLOCK_TRUNK_BANKS = out2 out3
else
export CLOCK_TRUNK_BANKS =
endif
# Sign-off's timing of the routed layout puts the partitions' registers
# later against the spine than the placement estimate does, once the return
# banks hang on the trunk: with the fine trim below, the estimate aimed 13 ps
# early came out 10.2 ps early at the slow corner and 1.1 ps at the fast one
# (run rN), and aimed 10 ps early, 2.6 ps and 0.5 ps late (run rW). The bank
# grant's hold at the fast corner wants the partitions early; the sign-off
# ECO below keeps it.
export CLOCK_ROUTED_SHIFT_PS ?= 10.0
# A fine trim of the balance by resizing the trunk's buffers and delay cells
# after the delay cells stop (run rN, on since run rW; 0 turns it off, as in
# route rM), and a trial of "Cluster closure", off here: repeaters on the
# trunk at most this far apart (um, run rO, with the trim)
export CLOCK_TRUNK_TRIM ?= 1
export CLOCK_TRUNK_SEGMENT_UM ?=
# Trials of "Cluster closure", runs cA to cC, off here: wide wires on the
# trunk, and on the spine tree's nets that feed only buffers and span at
# least CLOCK_WIDE_WIRE_UM (0: the trunk alone), from CLOCK_WIDE_FROM (M4 or
# M6) up to M7, on the gated branches too if CLOCK_WIDE_GATED is 1
export CLOCK_WIDE_WIRE_UM ?=
export CLOCK_WIDE_FROM ?= M6
export CLOCK_WIDE_GATED ?= 0
# Trial of "Cluster closure", run fC: clock sinks farther than this from the
# clk port (um) behind a buffer of their own, fed from the branch point
export CLOCK_FAR_UM ?=
# Trial (run fC): the trunk without its repeater, its cells (root, repeater, branch
# point, tap), and the routed shift of the banks fed from the branch point
# where it differs from the partitions'
export CLOCK_TRUNK_REPEATER ?= 1
export CLOCK_TRUNK_CELLS ?=
export CLOCK_BANK_SHIFT_PS ?=
export CLOCK_TRUNK_TRIM_CELLS = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R
# The spine's delay cells are LVT. RVT ones ran further ahead at the slow
# corner than at the fast one, which left the partitions about 4 ps later at
# the fast corner, where the core inputs need the hold.
export CLOCK_SPINE_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired on placement estimates alone, and the routed top missed
# hold at 1,017 ends by up to 53 ps (8.9 ns in all) with a margin of 4 ps.
export HOLD_SLACK_MARGIN ?= 15
# The ECO after detailed routing holds core inputs to this margin on the
# flow's own extraction, which reads the trunk faster than sign-off's
export ECO_HOLD_MARGIN_PS ?= 10
# Drivers tried, strongest first, for a core input short of that margin
export ECO_HOLD_DRIVER_CELLS = BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
