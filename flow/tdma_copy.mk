# Copy partition: synthesis, floorplan, placement and their checks
# Needs tools/tools.mk, which names the tools and their options.

COPY_TOP   := tdma_copy
COPY_BUILD := build/$(COPY_TOP)
COPY_RTL   := rtl/tdma_pkg.sv $(sort $(wildcard rtl/tdma_copy*.sv)) \
              rtl/tdma_clock_gate.sv rtl/tdma_rf_128x64.sv rtl/tdma_sram_64x256.sv
COPY_SDC   := constraints/tdma_copy_func.sdc
COPY_SYNTH := $(COPY_BUILD)/synth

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
            -o $(COPY_RESULTS)/1_2_yosys.v -o $(COPY_RESULTS)/1_2_yosys.sdc
COPY_FLOW_FILES := $(wildcard flow/tdma_copy/*.tcl flow/common/*.tcl) flow/tdma_copy/config.mk

$(COPY_RESULTS)/1_2_yosys.v: $(COPY_SYNTH)/synth.v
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

# Picture of the placed partition
.PHONY: tdma_copy-picture
tdma_copy-picture: $(COPY_BUILD)/placed.def
	$(call view_run,flow/common/picture.tcl,$(COPY_BUILD)/picture.log,LEFS="$(COPY_LEFS)" \
	  DEF=$(abspath $<) IMAGE=$(abspath $(COPY_BUILD)/placed.png))
