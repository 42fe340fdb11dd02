# Four-state and scan shift checks
# Needs tools/tools.mk for SIM_TOOL.

CHECKS_BUILD := build/checks

# Simulator command lines, until tools/tools.mk gives them
SIM_RUN           ?= $(SIM_TOOL) sim
SIM_FLAGS         ?= --timescale 1ns/1ps --threads 4 --seed 1
SIM_NETLIST_FLAGS ?= +nospecify

# Netlists under test
# The partition is the synthesis of the RTL as changed by its ECO
XPROP_NETLIST     ?= build/tdma_copy/eco/synth/synth.v
XPROP_TOP_NETLIST ?= build/tdma_cluster/synth/synth.v
SCAN_COPY_NETLIST ?= $(CHECKS_BUILD)/scan/tdma_copy_placed.v
SCAN_COPY_CHAINS  ?= $(CHECKS_BUILD)/scan/tdma_copy_placed.chains
SCAN_TOP_NETLIST  ?= $(CHECKS_BUILD)/scan/tdma_cluster_placed.v
SCAN_TOP_CHAINS   ?=

# Cell models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so they get renamed copies of those models.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_CELLS    := $(CHECKS_BUILD)/cells/cells.f

$(CHECK_CELLS): $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS) > $(@D)/asap7_lvt.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODELS) > $(@D)/asap7_slvt.v
	printf '%s\n' $(CELL_MODELS) $(@D)/asap7_lvt.v $(@D)/asap7_slvt.v > $@

# Stitched partition netlist, written from the placed layout with its scan ports
COPY_PLACED_DIR := build/tdma_copy/layout
COPY_PLACED_DB  := $(COPY_PLACED_DIR)/results/asap7/tdma_copy/base/3_place.odb
COPY_STITCH_LOG := $(COPY_PLACED_DIR)/logs/asap7/tdma_copy/base/3_3_place_gp.log

$(CHECKS_BUILD)/scan/tdma_copy_placed.v: $(COPY_PLACED_DB)
	mkdir -p $(@D)
	$(call layout_run,flow/common/write_netlist.tcl,$(@D)/tdma_copy_placed.log,DATABASE=$(abspath $<) \
	  NETLIST_OUT=$(abspath $@) REMOVE_PORTS="" REMOVE_CELLS="TAPCELL*")

# Until the stitch writes a chain list, the lengths come from its log lines
$(CHECKS_BUILD)/scan/tdma_copy_placed.chains: $(COPY_STITCH_LOG)
	mkdir -p $(@D)
	sed -n 's/.*scan stitch: chain \([0-9]*\) has \([0-9]*\) flops.*/\1 \2/p' $< > $@
	test $$(wc -l < $@) -eq 4 || { echo "$< does not give 4 chain lengths"; exit 1; }

# Cluster netlist with the partitions as instances, from its placed layout
TOP_PLACED_DB := build/tdma_cluster/flow/results/asap7/tdma_cluster/base/3_place.odb

$(CHECKS_BUILD)/scan/tdma_cluster_placed.v: $(TOP_PLACED_DB)
	mkdir -p $(@D)
	$(call layout_run,flow/common/write_netlist.tcl,$(@D)/tdma_cluster_placed.log,DATABASE=$(abspath $<) \
	  NETLIST_OUT=$(abspath $@) REMOVE_PORTS="" REMOVE_CELLS="TAPCELL*")

CHECK_ENV = SIM="$(SIM_RUN) $(SIM_FLAGS)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" CELLS=$(CHECK_CELLS) \
            XPROP_SWAP="$(XPROP_SWAP)"

.PHONY: xprop xprop-rtl xprop-netlist xprop-top-netlist scan-shift scan-shift-copy scan-shift-top checks-help

xprop: xprop-rtl xprop-netlist xprop-top-netlist

xprop-rtl:
	$(CHECK_ENV) scripts/run_xprop.sh $(CHECKS_BUILD)/xprop/rtl

xprop-netlist: $(CHECK_CELLS) $(XPROP_NETLIST)
	$(CHECK_ENV) scripts/run_xprop.sh $(CHECKS_BUILD)/xprop/netlist $(XPROP_NETLIST)

xprop-top-netlist: $(CHECK_CELLS) $(XPROP_NETLIST) $(XPROP_TOP_NETLIST)
	$(CHECK_ENV) scripts/run_xprop.sh $(CHECKS_BUILD)/xprop/top_netlist $(XPROP_NETLIST) $(XPROP_TOP_NETLIST)

scan-shift: scan-shift-copy scan-shift-top

scan-shift-copy: $(CHECK_CELLS) $(SCAN_COPY_NETLIST) $(SCAN_COPY_CHAINS)
	$(CHECK_ENV) scripts/run_scan_shift.py --out $(CHECKS_BUILD)/scan/tdma_copy --top tdma_copy \
	  --cells $(CHECK_CELLS) $(if $(SCAN_COPY_CHAINS),--chains $(SCAN_COPY_CHAINS)) $(SCAN_COPY_NETLIST)

scan-shift-top: $(CHECK_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_COPY_NETLIST)
	$(CHECK_ENV) scripts/run_scan_shift.py --out $(CHECKS_BUILD)/scan/tdma_cluster --top tdma_cluster \
	  --cells $(CHECK_CELLS) $(if $(SCAN_TOP_CHAINS),--chains $(SCAN_TOP_CHAINS)) \
	  $(SCAN_TOP_NETLIST) $(SCAN_COPY_NETLIST)

checks-help:
	@echo "xprop           four-state run of the cluster bench on the RTL, with the partition netlist, and on both netlists"
	@echo "scan-shift      shift patterns through every chain of the partition and cluster netlists"
	@echo "Seen failing: xprop-rtl with XPROP_SWAP=rtl/tdma_copy_intake.sv=<copy without the entry_valid reset> (cmd_ready x from cycle 17)"
