# tdma_cluster: spine and four copy partitions, ORFS settings by stage

TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = tdma_cluster
export DESIGN_NICKNAME = tdma_cluster
export PLATFORM = asap7

# Libraries: the slow corner, RVT first (flops and clock buffers), LVT for speed
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Partition views: its abstract once hardened, else the planned outline
export PARTITION_LEF ?= $(TOP_ROOT)/build/tdma_cluster/outline/tdma_copy.lef
export PARTITION_LIB ?= $(TOP_ROOT)/build/tdma_cluster/outline/tdma_copy.lib
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_LIB)

# Synthesis is run outside the flow; the flow starts from its netlist
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/tdma_cluster/synth/tdma_cluster.v
export SDC_FILE = $(TOP_ROOT)/constraints/tdma_cluster_func.sdc

# Floorplan: the die follows from the partition's size and these gaps (um)
export CORE_MARGIN_UM = 0.54
export EDGE_STRIP_UM = 3.24
export SPINE_CHANNEL_UM = 11.88
export PAIR_CHANNEL_UM = 5.4
export BOTTOM_BAND_UM = 17.28
export TOP_BAND_UM = 4.32
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/tdma_cluster/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/tdma_cluster/floorplan.tcl
export TAPCELL_TCL = $(TOP_ROOT)/flow/tdma_cluster/taps.tcl
export PDN_TCL = $(TOP_ROOT)/flow/tdma_cluster/pdn.tcl

# Routing layers: signals to M7, M8 and M9 carry supply alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/tdma_cluster/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/tdma_cluster/place_repair.tcl
export SKIP_REPORT_METRICS = 0
