# Tools of the implementation flow, their options and how each step calls them

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy
VIEW_TOOL   := openroad
SIGNOFF     := signoff

LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))
TOOLS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Thread counts are fixed so that runs repeat exactly
SYNTH_THREADS  := 4
LAYOUT_THREADS := 8

# Synthesis libraries
# Slow corner, LVT and RVT. SLVT is left out, which keeps it well under the
# 32% limit per level. The macros' views follow the cells, since the first
# file sets the units.
ASAP7_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS        := LVT RVT
SYNTH_CELL_LIBS  := $(foreach vt,$(SYNTH_VTS),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_EFFORT     := medium

# Cells kept out of synthesis
# The platform's list, plus every flop that has no scan twin or an
# asynchronous pin, and latches. Scan flops and clock gates come only from
# the scan swap and the RTL's own instances.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# synth_run TOP, OUT, SDC, RTL files, black boxes, by unit (1 or empty)
define synth_run
	mkdir -p $(2)
	env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BY_UNIT=$(6) \
	    SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC="$(abspath $(3))" \
	    SYNTH_RTL="$(4)" SYNTH_BLACKBOXES="$(5)" \
	    $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth.log || true
endef

# Layout: the stock flow scripts, run by the router
# The flow overwrites DONT_USE_CELLS from the platform, so it is given here.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
       DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# Clock tree options for a level's CTS_ARGS: the stock ones, and the router's
# own skew limit from the level's CTS_SKEW_LIMIT, without which the tree
# builder spends skew on timing. Give it in single quotes, so that the flow
# expands the two settings from the level's configuration.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -max_skew $$(CTS_SKEW_LIMIT)

# layout_run SCRIPT, LOG, environment: a script of OpenROAD commands on the router
define layout_run
	env $(3) $(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# view_run SCRIPT, LOG, environment: pictures need the open viewer, which reads DEF
define view_run
	env QT_QPA_PLATFORM=offscreen $(3) $(VIEW_TOOL) -exit -no_splash $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Equivalence of a netlist with the RTL
# equiv_run TOP, FOLDER, RTL files, netlist, stages folder, removed ports
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder and finds its inputs one level down. Only exit 0 passes.
define equiv_run
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(6),--remove-port $(port)) \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 \
	  || { tail -30 $(2)/ref.log; exit 1; }
	cp $(4) $(2)/in/net.v
	cp -r $(5) $(2)/in/stages
	$(TOOLS_DIR)/equiv_job.sh $(1) "$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" "$(6)" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
endef
