# Copy partition: synthesis, floorplan, placement and their checks
# Needs tools/tools.mk, which names the tools and their options.

COPY_TOP   := tdma_copy
COPY_BUILD := build/$(COPY_TOP)
COPY_SDC   := constraints/tdma_copy_func.sdc
COPY_SYNTH := $(COPY_BUILD)/synth

# Frozen RTL
# The partition is laid out from the RTL of its signed-off layout, and a
# late change reaches that layout as an ECO (below). eco/error_return.patch
# is the RTL change; applied in reverse to a copy of rtl/, it gives the RTL
# of the frozen layout. A file of the copy is written only when its content
# changes, so that the layout is not made again for nothing.
COPY_DESIGN_RTL := rtl/tdma_pkg.sv $(sort $(wildcard rtl/tdma_copy*.sv)) \
                   rtl/tdma_clock_gate.sv rtl/tdma_rf_128x64.sv rtl/tdma_sram_64x256.sv
ECO_PATCH       := eco/error_return.patch
FROZEN_DIR      := build/frozen
FROZEN_STAMP    := $(FROZEN_DIR)/rtl.stamp
COPY_RTL        := $(patsubst rtl/%,$(FROZEN_DIR)/rtl/%,$(COPY_DESIGN_RTL))

$(FROZEN_STAMP): $(COPY_DESIGN_RTL) $(ECO_PATCH)
	rm -rf $(FROZEN_DIR)/work && mkdir -p $(FROZEN_DIR)/work $(FROZEN_DIR)/rtl
	cp -r rtl $(FROZEN_DIR)/work/rtl
	cd $(FROZEN_DIR)/work && patch -s -R -p1 < $(abspath $(ECO_PATCH))
	for file in $(notdir $(COPY_DESIGN_RTL)); do \
	  cmp -s $(FROZEN_DIR)/work/rtl/$$file $(FROZEN_DIR)/rtl/$$file || cp $(FROZEN_DIR)/work/rtl/$$file $(FROZEN_DIR)/rtl/$$file; done
	touch $@
$(COPY_RTL): $(FROZEN_STAMP)

.PHONY: tdma_copy-synth
tdma_copy-synth: $(COPY_SYNTH)/synth.v

$(COPY_SYNTH)/synth.v: $(COPY_RTL) $(COPY_SDC) constraints/tdma_copy_ports.tcl tools/synth.tcl
	rm -rf $(COPY_SYNTH)/stages
	$(call synth_run,$(COPY_TOP),$(COPY_SYNTH),$(COPY_SDC),$(COPY_RTL),)

# Cells by unit, from a run that keeps the modules apart
.PHONY: tdma_copy-units
tdma_copy-units: $(COPY_BUILD)/units/units.txt

$(COPY_BUILD)/units/units.txt: $(COPY_RTL) $(COPY_SDC) constraints/tdma_copy_ports.tcl tools/synth.tcl
	$(call synth_run,$(COPY_TOP),$(COPY_BUILD)/units,$(COPY_SDC),$(COPY_RTL),,1)
	awk '/^=== /{unit=$$2} /^ +[0-9]+ +[0-9.]+ cells$$/{if (unit != "design") print unit, $$1, $$2}' \
	  $(COPY_BUILD)/units/synth.log > $@
	cat $@

# Layout through the stock flow, from our netlist
COPY_LAYOUT  := $(abspath $(COPY_BUILD)/layout)
COPY_RESULTS := $(COPY_LAYOUT)/results/asap7/$(COPY_TOP)/base
COPY_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/tdma_copy/config.mk) WORK_HOME=$(COPY_LAYOUT) \
            FLOW_DIR=$(abspath flow/tdma_copy) BUILD_DIR=$(abspath $(COPY_BUILD)) \
            CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
            -o $(COPY_RESULTS)/1_2_yosys.v -o $(COPY_RESULTS)/1_2_yosys.sdc
COPY_FLOW_FILES := $(wildcard flow/tdma_copy/*.tcl flow/common/*.tcl) flow/tdma_copy/config.mk

# The stock flow takes the netlist as old (-o), so a new netlist or another
# outline clears the layout, or the old floorplan would stand.
$(COPY_RESULTS)/1_2_yosys.v: $(COPY_SYNTH)/synth.v $(OUTLINE_STAMP)
	rm -rf $(COPY_LAYOUT)/results $(COPY_LAYOUT)/logs $(COPY_LAYOUT)/reports
	mkdir -p $(COPY_RESULTS)
	cp $< $@
	echo "source $(abspath $(COPY_SDC))" > $(COPY_RESULTS)/1_2_yosys.sdc

.PHONY: tdma_copy-floorplan tdma_copy-gp tdma_copy-place
tdma_copy-floorplan: $(COPY_RESULTS)/1_2_yosys.v $(COPY_FLOW_FILES)
	$(COPY_ORFS) $(COPY_RESULTS)/2_floorplan.odb

# Through global placement only, with the checks that CI needs
tdma_copy-gp: tdma_copy-floorplan
	$(COPY_ORFS) $(COPY_RESULTS)/3_3_place_gp.odb
	$(call tdma_copy_check,$(COPY_RESULTS)/3_3_place_gp.odb,$(COPY_BUILD)/placed_gp)

tdma_copy-place: tdma_copy-floorplan
	$(COPY_ORFS) $(COPY_RESULTS)/3_place.odb
	$(call tdma_copy_check,$(COPY_RESULTS)/3_place.odb,$(COPY_BUILD)/placed)

# Clock tree, with its insertion and port-register report
.PHONY: tdma_copy-cts
tdma_copy-cts: tdma_copy-place
	$(COPY_ORFS) $(COPY_RESULTS)/4_cts.odb
	$(call tdma_copy_clock,$(COPY_RESULTS)/4_cts.odb,$(COPY_SDC),placement,$(COPY_BUILD)/cts_clock)

# Global and detailed routing, the ECO and fill stage, and the final
# database with its DEF, netlist and GDS
.PHONY: tdma_copy-grt tdma_copy-route tdma_copy-final
tdma_copy-grt: tdma_copy-cts
	$(COPY_ORFS) $(COPY_RESULTS)/5_1_grt.odb
	grep -E "GRT-901[01]|^ +final \|" $(COPY_LAYOUT)/logs/asap7/$(COPY_TOP)/base/5_1_grt.log

tdma_copy-route: tdma_copy-grt
	$(COPY_ORFS) $(COPY_RESULTS)/5_route.odb

tdma_copy-final: tdma_copy-route
	$(COPY_ORFS) $(COPY_RESULTS)/6_final.gds
	cp $(COPY_RESULTS)/6_final.def $(COPY_BUILD)/final.def
	cp $(COPY_RESULTS)/6_final.gds $(COPY_BUILD)/final.gds
	cp $(COPY_RESULTS)/6_final.v $(COPY_BUILD)/final.v
	$(call tdma_copy_clock,$(COPY_RESULTS)/6_final.odb,$(COPY_SDC),extracted,$(COPY_BUILD)/final_clock)

# Abstract for the cluster: the LEF, and a Liberty view for each corner,
# each written in a session with that corner alone. The constraints are read
# without their driving cells, which the view would count into every arc, and
# with the test inputs free, so that the views keep the scan arcs.
COPY_ABSTRACT := $(COPY_BUILD)/abstract
COPY_VIEWS    := $(COPY_ABSTRACT)/tdma_copy.lef $(foreach corner,slow typical fast,$(COPY_ABSTRACT)/tdma_copy_$(corner).lib)
.PHONY: tdma_copy-abstract
tdma_copy-abstract: $(COPY_VIEWS)

$(COPY_ABSTRACT)/tdma_copy.lef: $(COPY_RESULTS)/6_final.odb flow/tdma_copy/abstract.tcl
	mkdir -p $(@D)
	$(call layout_run,flow/tdma_copy/abstract.tcl,$(@D)/lef.log,DATABASE=$(abspath $<) LEF_OUT=$(abspath $@))

$(COPY_ABSTRACT)/tdma_copy_%.lib: $(COPY_RESULTS)/6_final.odb flow/tdma_copy/abstract.tcl $(COPY_SDC) constraints/tdma_copy_ports.tcl
	mkdir -p $(@D)
	$(call layout_run,flow/tdma_copy/abstract.tcl,$(@D)/$*.log,DATABASE=$(abspath $<) LIB_OUT=$(abspath $@) \
	  SPEF_OUT=$(abspath $(@D)/tdma_copy_$*.spef) \
	  CORNER=$* LIBS="$(COPY_LIBS_$*)" COPY_SDC=$(abspath $(COPY_SDC)) SDC_NO_DRIVERS=1 SDC_TEST_FREE=1 \
	  RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)
	grep -A3 "^Clock clk" $(@D)/$*.log

# From a clean checkout to the routed partition, its GDS and its abstract
# The views are made by a second make, so that they see the final database
# that the first one wrote.
.PHONY: tdma_copy-gds
tdma_copy-gds: tdma_copy-final
	$(MAKE) --no-print-directory tdma_copy-abstract

# tdma_copy_clock DATABASE, SDC, PARASITICS (placement or extracted), NAME
define tdma_copy_clock
	$(call layout_run,scripts/clock_report.tcl,$(4).log,DATABASE=$(1) SDC=$(abspath $(2)) PARASITICS=$(3) \
	  REPORT=$(abspath $(4).rpt) LIBS_SLOW="$(COPY_LIBS_slow)" LIBS_TYPICAL="$(COPY_LIBS_typical)" \
	  LIBS_FAST="$(COPY_LIBS_fast)" RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl)
	cat $(4).rpt
endef
# The fast corner has a later second SIMPLE RVT file, which the flow does not
# read, so the views and reports leave it out too.
COPY_LIBS_CORNER = $(filter-out %_250407.lib.gz,$(foreach vt,$(SYNTH_VTS), \
  $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))) $(SYNTH_MACRO_LIBS)
COPY_LIBS_slow    = $(call COPY_LIBS_CORNER,SS)
COPY_LIBS_typical = $(call COPY_LIBS_CORNER,TT)
COPY_LIBS_fast    = $(call COPY_LIBS_CORNER,FF)

# tdma_copy_check DATABASE, NAME: checks, timing report and DEF of a layout
define tdma_copy_check
	$(call layout_run,flow/tdma_copy/checks.tcl,$(2).log,DATABASE=$(1) DEF_OUT=$(abspath $(2).def) \
	  REPORT=$(abspath $(2).rpt) LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	  LEFS="$(COPY_LEFS)" COPY_SDC=$(abspath $(COPY_SDC)) SDC_TEST_FREE=1)
	cat $(2).rpt
endef
COPY_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef)

# Early sign-off of the placed layout
TDMA_COPY_DEF ?= $(COPY_BUILD)/placed.def
.PHONY: tdma_copy-early
tdma_copy-early:
	$(SIGNOFF) run signoff/tdma_copy.toml --early $(TDMA_COPY_DEF)

# CI: global placement with its checks, equivalence, then early sign-off on it
.PHONY: tdma_copy-ci
tdma_copy-ci: tdma_copy-equiv
	$(SIGNOFF) run signoff/tdma_copy.toml --early $(COPY_BUILD)/placed_gp.def

# Equivalence of the globally placed netlist, scan included, with the RTL
# Scan enable is held at 0 and the scan outputs are left out of both sides.
COPY_EQUIV := $(COPY_BUILD)/equiv
.PHONY: tdma_copy-equiv
tdma_copy-equiv: tdma_copy-gp
	mkdir -p $(COPY_EQUIV)
	$(call layout_run,flow/common/write_netlist.tcl,$(COPY_BUILD)/netlist_gp.log,DATABASE=$(COPY_RESULTS)/3_3_place_gp.odb \
	  NETLIST_OUT=$(abspath $(COPY_BUILD)/netlist_gp.v) REMOVE_PORTS="scan_out*" REMOVE_CELLS="TAPCELL*")
	$(call equiv_run,$(COPY_TOP),$(COPY_EQUIV),$(COPY_RTL),$(COPY_BUILD)/netlist_gp.v,$(COPY_SYNTH)/stages,scan_out)
	tail -3 $(COPY_EQUIV)/equiv.log

# ECO on the frozen layout
# The RTL change goes into the routed partition as a scripted netlist change
# (eco/error_return.tcl): new cells are legalized, the nets it touches are
# routed again and the fill is made again. The top routes on M6 round the
# partition's M6 in the spine-side pin band, so the top's M6 over the copies
# (eco/top_m6.py, from the top's final DEF) is kept out of the new routes;
# the ECO is therefore made after the top is routed, and the top's GDS takes
# the partition after it. The flow's final report and GDS
# merge then make the ECO's final views in a results folder of their own, and
# its abstract is written as the frozen layout's is. Sign-off of the ECO is
# signoff/tdma_copy-eco.toml, which holds it to the frozen layout. The
# synthesis of the changed RTL is the reference of its equivalence check.
COPY_ECO         := $(COPY_BUILD)/eco
COPY_ECO_LAYOUT  := $(abspath $(COPY_ECO)/layout)
COPY_ECO_RESULTS := $(COPY_ECO_LAYOUT)/results/asap7/$(COPY_TOP)/base
COPY_ECO_SYNTH   := $(COPY_ECO)/synth
COPY_ECO_ABSTRACT := $(COPY_ECO)/abstract
COPY_ECO_VIEWS   := $(COPY_ECO_ABSTRACT)/tdma_copy.lef $(foreach corner,slow typical fast,$(COPY_ECO_ABSTRACT)/tdma_copy_$(corner).lib)
COPY_ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/tdma_copy/config.mk) WORK_HOME=$(COPY_ECO_LAYOUT) \
                FLOW_DIR=$(abspath flow/tdma_copy) BUILD_DIR=$(abspath $(COPY_ECO))

$(COPY_ECO_SYNTH)/synth.v: $(COPY_DESIGN_RTL) $(COPY_SDC) constraints/tdma_copy_ports.tcl tools/synth.tcl
	rm -rf $(COPY_ECO_SYNTH)/stages
	$(call synth_run,$(COPY_TOP),$(COPY_ECO_SYNTH),$(COPY_SDC),$(COPY_DESIGN_RTL),)

ECO_TOP_DEF := build/tdma_cluster/final.def
ECO_M6      = python3 eco/top_m6.py --def $(ECO_TOP_DEF) --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                --size $(PARTITION_WIDTH),$(PARTITION_HEIGHT) --partition-def $(COPY_BUILD)/final.def
# The top's M6 over the copies, but for the shapes on the next track (64 dbu)
# to one of the partition's wires, which the router would move for them
$(COPY_ECO)/top_m6.txt: build/tdma_cluster/final_def.stamp $(COPY_BUILD)/final.def eco/top_m6.py
	mkdir -p $(@D)
	$(ECO_M6) --own-gap 64 --out $@

# eco_run ROUND, KEEPOUT: the ECO on the frozen database into round ROUND
define eco_run
	$(call layout_run,eco/error_return.tcl,$(COPY_ECO)/$(1)/eco.log,DATABASE=$(abspath $(COPY_RESULTS))/6_final.odb \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 ECO_KEEPOUT=$(abspath $(2)) ECO_KEEPOUT_LAYER=M6 \
	  REPORT_DIR=$(abspath $(COPY_ECO)/$(1)) DATABASE_OUT=$(abspath $(COPY_ECO)/$(1))/eco.odb DEF_OUT=$(abspath $(COPY_ECO)/$(1))/eco.def)
	grep -E "ECO-0|DRT-0199" $(COPY_ECO)/$(1)/eco.log
endef

# Two rounds: the second holds also the top's shapes that the first one's
# new M6 came within spacing of (none if it came near none, and the second
# round is then the first again). The check of the final DEF (below) decides.
$(COPY_ECO_RESULTS)/6_1_fill.odb: $(COPY_RESULTS)/6_final.odb $(COPY_ECO)/top_m6.txt eco/error_return.tcl eco/top_m6.py
	rm -rf $(COPY_ECO_LAYOUT) $(COPY_ECO)/round1 $(COPY_ECO)/round2 && mkdir -p $(COPY_ECO_RESULTS) $(COPY_ECO)/round1 $(COPY_ECO)/round2
	$(call eco_run,round1,$(COPY_ECO)/top_m6.txt)
	status=0; $(ECO_M6) --check $(COPY_ECO)/round1/eco.def --out $(COPY_ECO)/round1/clashes.txt \
	  --blockers $(COPY_ECO)/round1/blockers.txt || status=$$?; test $$status -le 1
	cat $(COPY_ECO)/top_m6.txt $(COPY_ECO)/round1/blockers.txt > $(COPY_ECO)/round2/top_m6.txt
	$(call eco_run,round2,$(COPY_ECO)/round2/top_m6.txt)
	cp $(COPY_ECO)/round2/eco.odb $@
	cp $(COPY_RESULTS)/6_1_fill.sdc $(COPY_ECO_RESULTS)/6_1_fill.sdc

# No M6 that the ECO adds may come within the layer's spacing of any of the top's
$(COPY_ECO)/top_m6_clashes.txt: $(COPY_ECO)/final.gds eco/top_m6.py
	$(ECO_M6) --check $(COPY_ECO)/final.def --out $@

$(COPY_ECO)/final.gds: $(COPY_ECO_RESULTS)/6_1_fill.odb
	$(COPY_ECO_ORFS) do-6_report do-gds > $(COPY_ECO)/final_run.log 2>&1 || { tail -30 $(COPY_ECO)/final_run.log; exit 1; }
	cp $(COPY_ECO_RESULTS)/6_final.def $(COPY_ECO)/final.def
	cp $(COPY_ECO_RESULTS)/6_final.v $(COPY_ECO)/final.v
	cp $(COPY_ECO_RESULTS)/6_final.gds $@

$(COPY_ECO_ABSTRACT)/tdma_copy.lef: $(COPY_ECO)/final.gds flow/tdma_copy/abstract.tcl
	mkdir -p $(@D)
	$(call layout_run,flow/tdma_copy/abstract.tcl,$(@D)/lef.log,DATABASE=$(COPY_ECO_RESULTS)/6_final.odb LEF_OUT=$(abspath $@))

$(COPY_ECO_ABSTRACT)/tdma_copy_%.lib: $(COPY_ECO)/final.gds flow/tdma_copy/abstract.tcl $(COPY_SDC) constraints/tdma_copy_ports.tcl
	mkdir -p $(@D)
	$(call layout_run,flow/tdma_copy/abstract.tcl,$(@D)/$*.log,DATABASE=$(COPY_ECO_RESULTS)/6_final.odb LIB_OUT=$(abspath $@) \
	  SPEF_OUT=$(abspath $(@D)/tdma_copy_$*.spef) \
	  CORNER=$* LIBS="$(COPY_LIBS_$*)" COPY_SDC=$(abspath $(COPY_SDC)) SDC_NO_DRIVERS=1 SDC_TEST_FREE=1 \
	  RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# The top is laid out on the frozen layout's abstract, so the ECO must leave
# the partition's LEF as it was.
.PHONY: tdma_copy-eco
tdma_copy-eco: $(COPY_ECO_SYNTH)/synth.v $(COPY_ECO_VIEWS) $(COPY_ECO)/top_m6_clashes.txt
	cmp $(COPY_ABSTRACT)/tdma_copy.lef $(COPY_ECO_ABSTRACT)/tdma_copy.lef
	$(call tdma_copy_clock,$(COPY_ECO_RESULTS)/6_final.odb,$(COPY_SDC),extracted,$(COPY_ECO)/final_clock)

# Pictures of the placed and the routed partition
# 2,000 pixels for the die's height give about 3.7 pixels a row, enough to
# tell the rows, cells, straps and pin strips apart.
.PHONY: tdma_copy-picture tdma_copy-route-picture tdma_copy-eco-picture
tdma_copy-picture: $(COPY_BUILD)/placed.png
tdma_copy-route-picture: $(COPY_BUILD)/final.png
tdma_copy-eco-picture: $(COPY_ECO)/final.png

$(COPY_BUILD)/%.png: $(COPY_BUILD)/%.def flow/common/picture.tcl
	$(call view_run,flow/common/picture.tcl,$(COPY_BUILD)/$*_picture.log,LEFS="$(COPY_LEFS)" \
	  DEF=$(abspath $<) IMAGE=$(abspath $@) HEIGHT=2000)
	tail -1 $(COPY_BUILD)/$*_picture.log
