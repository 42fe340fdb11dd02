# tdma_cluster: spine synthesis, floorplan and placement of the top

include tools/tools.mk

TOP_BUILD   := build/tdma_cluster
TOP_CONFIG  := $(CURDIR)/flow/tdma_cluster/config.mk
TOP_WORK    := $(CURDIR)/$(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/tdma_cluster/base
TOP_SDC     := constraints/tdma_cluster_func.sdc
TOP_RTL     := rtl/tdma_pkg.sv rtl/tdma_sync.sv rtl/tdma_clock_gate.sv \
               $(sort $(wildcard rtl/tdma_spine_*.sv)) rtl/tdma_copy.sv rtl/tdma_cluster.sv

# Partition views
# An outline of the partition's die stands in for it until its abstract is
# built; give PARTITION_LEF and PARTITION_LIB to use the abstract instead.
PARTITION_WIDTH  := 104.112
PARTITION_HEIGHT := 150.12

# The spine-side M6 pin strips must reach 36 um into the partition, so that
# the spine buses on M7 over it can drop onto them anywhere in that band.
SPINE_PIN_DEPTH  := 36.0
OUTLINE_DIR      := $(TOP_BUILD)/outline
PARTITION_LEF    ?= $(CURDIR)/$(OUTLINE_DIR)/tdma_copy.lef
PARTITION_LIB    ?= $(CURDIR)/$(OUTLINE_DIR)/tdma_copy.lib
export PARTITION_LEF PARTITION_LIB

$(CURDIR)/$(OUTLINE_DIR)/tdma_copy.lef $(CURDIR)/$(OUTLINE_DIR)/tdma_copy.lib: flow/tdma_cluster/partition_outline.py rtl/tdma_copy.sv rtl/tdma_pkg.sv
	mkdir -p $(OUTLINE_DIR)
	python3 flow/tdma_cluster/partition_outline.py --package rtl/tdma_pkg.sv --rtl rtl/tdma_copy.sv \
	  --width $(PARTITION_WIDTH) --height $(PARTITION_HEIGHT) --spine-pin-depth $(SPINE_PIN_DEPTH) \
	  --lef $(OUTLINE_DIR)/tdma_copy.lef --lib $(OUTLINE_DIR)/tdma_copy.lib

# Synthesis of the spine, the partitions as black boxes with their timing view
TOP_NETLIST := $(TOP_BUILD)/synth/synth.v
$(TOP_NETLIST): SYNTH_MACRO_LIBS += $(PARTITION_LIB)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(PARTITION_LIB) tools/synth.tcl
	$(call synth_run,tdma_cluster,$(TOP_BUILD)/synth,$(TOP_SDC),$(TOP_RTL),tdma_copy)

# Floorplan and placement, through detailed placement and timing repair
# The flow starts from the netlist above: its synthesis results are put in
# place and marked current, so that it runs from the floorplan on.
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
           -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_FLOW_FILES := $(addprefix flow/tdma_cluster/,config.mk die.tcl floorplan.tcl taps.tcl pdn.tcl scan_stitch.tcl place_repair.tcl) \
                  flow/common/scan_swap.tcl
$(TOP_PLACED): $(TOP_NETLIST) $(TOP_SDC) $(PARTITION_LEF) $(TOP_FLOW_FILES)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(TOP_PLACED) $(TOP_RESULTS)/3_place.sdc

# Placed layout as DEF, for the checks and the picture
TOP_DEF := $(TOP_BUILD)/tdma_cluster_placed.def
$(TOP_DEF): $(TOP_PLACED) flow/tdma_cluster/write_def.tcl
	$(call layout_run,flow/tdma_cluster/write_def.tcl,$(TOP_BUILD)/write_def.log,PLACED_ODB=$(TOP_PLACED) PLACED_DEF=$(TOP_DEF))

.PHONY: tdma_cluster-synth tdma_cluster-place tdma_cluster-check tdma_cluster-check-fails \
        tdma_cluster-early tdma_cluster-picture tdma_cluster-route-estimate \
        tdma_cluster-report
tdma_cluster-synth: $(TOP_NETLIST)
tdma_cluster-place: $(TOP_DEF)

# Floorplan and scan targets held to the placed layout
CHECK_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef) --lef $(PARTITION_LEF)
CHECK_TOP := python3 scripts/check_floorplan.py --config flow/tdma_cluster/config.mk $(CHECK_LEFS) \
               --signoff signoff/tdma_cluster.toml

tdma_cluster-check: $(TOP_DEF)
	$(CHECK_TOP) --def $(TOP_DEF)

# The check must fail on a layout whose lower left partition is lowered 8 um
tdma_cluster-check-fails: $(TOP_DEF) tests/cases/tdma_cluster_wide_channel.awk
	awk -f tests/cases/tdma_cluster_wide_channel.awk $(TOP_DEF) > $(TOP_BUILD)/wide_channel.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/wide_channel.def > $(TOP_BUILD)/wide_channel.log
	grep "FAIL  pair channel u_part0 u_part2" $(TOP_BUILD)/wide_channel.log

# Sign-off's constraint and tap checks on the placed layout
tdma_cluster-early: $(TOP_DEF)
	$(SIGNOFF) run signoff/tdma_cluster.toml --early $(TOP_DEF)

# Picture of the placed layout
tdma_cluster-picture: $(TOP_DEF)
	$(call view_run,flow/tdma_cluster/picture.tcl,$(TOP_BUILD)/picture.log,PLACED_DEF=$(TOP_DEF) PICTURE=runs/tdma_cluster_place.png)

# Global route of the placed layout, for the congestion of the spine buses
tdma_cluster-route-estimate: $(TOP_PLACED) flow/tdma_cluster/route_estimate.tcl
	$(call layout_run,flow/tdma_cluster/route_estimate.tcl,$(TOP_BUILD)/route_estimate.log,PLACED_ODB=$(TOP_PLACED) CONGESTION_REPORT=$(TOP_BUILD)/congestion.rpt)
	grep -A12 "Final congestion report" $(TOP_BUILD)/route_estimate.log

# Worst paths and cell count of the placed layout
tdma_cluster-report: $(TOP_PLACED) flow/tdma_cluster/report.tcl
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) run RUN_SCRIPT=$(CURDIR)/flow/tdma_cluster/report.tcl \
	  > $(TOP_BUILD)/report.log 2>&1 || { tail -30 $(TOP_BUILD)/report.log; exit 1; }
	grep -E "^(slack|worst|tns|wns|cells) " $(TOP_BUILD)/report.log
