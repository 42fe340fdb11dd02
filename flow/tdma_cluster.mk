# tdma_cluster: spine synthesis, floorplan and placement of the top

include tools/tools.mk

TOP_BUILD   := build/tdma_cluster
TOP_CONFIG  := $(CURDIR)/flow/tdma_cluster/config.mk
TOP_WORK    := $(CURDIR)/$(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/tdma_cluster/base
TOP_SDC     := constraints/tdma_cluster_func.sdc
# The partition is a black box here, taken from the frozen RTL that its
# layout was made from (flow/tdma_copy.mk)
TOP_RTL     := rtl/tdma_pkg.sv rtl/tdma_sync.sv rtl/tdma_clock_gate.sv \
               $(sort $(wildcard rtl/tdma_spine_*.sv)) build/frozen/rtl/tdma_copy.sv rtl/tdma_cluster.sv

# Partition views
# The partition's abstract and GDS from its own flow. The top is laid out on
# the frozen partition's abstract, and its final GDS takes the partition
# after its ECO, which is routed round the top's wires over it. PARTITION_VIEWS=outline
# puts an outline of the partition's die in its place, with its pin plan and
# estimated timing, so that the top can be laid out before the partition is.
ifeq ($(OUTLINE),A)
PARTITION_WIDTH  := 102.384
PARTITION_HEIGHT := 144.72
else
PARTITION_WIDTH  := 99.792
PARTITION_HEIGHT := 147.96
endif
PARTITION_VIEWS  ?= abstract

# The spine-side M6 pin strips reach this far into the partition, so that
# the spine buses on M7 over it can drop onto them anywhere in that band. The
# partition's flow sets it.
SPINE_PIN_DEPTH  := $(shell sed -n 's/^export STRIP_LENGTH_UM *= *//p' flow/tdma_copy/config.mk)
OUTLINE_DIR      := $(TOP_BUILD)/outline
OUTLINE_VIEWS    := python3 flow/tdma_cluster/partition_outline.py --package rtl/tdma_pkg.sv --rtl rtl/tdma_copy.sv \
                      --width $(PARTITION_WIDTH) --height $(PARTITION_HEIGHT) --spine-pin-depth $(SPINE_PIN_DEPTH)
ifeq ($(PARTITION_VIEWS),outline)
PARTITION_LEF         := $(CURDIR)/$(OUTLINE_DIR)/tdma_copy.lef
PARTITION_LIB_SLOW    := $(CURDIR)/$(OUTLINE_DIR)/tdma_copy_slow.lib
PARTITION_LIB_TYPICAL := $(CURDIR)/$(OUTLINE_DIR)/tdma_copy_typical.lib
PARTITION_LIB_FAST    := $(CURDIR)/$(OUTLINE_DIR)/tdma_copy_fast.lib
PARTITION_GDS         :=
else
PARTITION_ABSTRACT    := $(CURDIR)/build/tdma_copy/abstract/tdma_copy.lef
PARTITION_DEF         := $(CURDIR)/build/tdma_copy/final.def
PARTITION_LEF         := $(CURDIR)/$(TOP_BUILD)/partition/tdma_copy.lef
PARTITION_LIB_SLOW    := $(CURDIR)/build/tdma_copy/abstract/tdma_copy_slow.lib
PARTITION_LIB_TYPICAL := $(CURDIR)/build/tdma_copy/abstract/tdma_copy_typical.lib
PARTITION_LIB_FAST    := $(CURDIR)/build/tdma_copy/abstract/tdma_copy_fast.lib
PARTITION_GDS         := $(CURDIR)/build/tdma_copy/final.gds
PARTITION_ECO_GDS     := build/tdma_copy/eco/final.gds
endif
PARTITION_LIB := $(PARTITION_LIB_SLOW)

# A change of views, of the top routing layer or of the M7 strap pitch over
# the partitions (which the grid script reads too) must lay the top out again
MAX_ROUTING_LAYER ?= M7
M7_STRAP_PITCH_UM ?= 16.0
# The first pair's left edge, so that a pair of 1.408 um is centred on the
# partition
M7_STRAP_OFFSET_UM := $(shell awk 'BEGIN { x = $(PARTITION_WIDTH) / 2 - 0.704; p = $(M7_STRAP_PITCH_UM); printf "%.3f", x - p * int(x / p) }')
export M7_STRAP_PITCH_UM M7_STRAP_OFFSET_UM
VIEWS_STAMP := $(TOP_BUILD)/partition_views
$(shell mkdir -p $(TOP_BUILD) && (echo $(PARTITION_VIEWS) $(MAX_ROUTING_LAYER) $(M7_STRAP_PITCH_UM) $(M7_STRAP_OFFSET_UM) | cmp -s - $(VIEWS_STAMP) \
  || echo $(PARTITION_VIEWS) $(MAX_ROUTING_LAYER) $(M7_STRAP_PITCH_UM) $(M7_STRAP_OFFSET_UM) > $(VIEWS_STAMP)))
export MAX_ROUTING_LAYER
export PARTITION_LEF PARTITION_LIB PARTITION_LIB_SLOW PARTITION_LIB_TYPICAL PARTITION_LIB_FAST PARTITION_GDS

# Partition insertion by corner: mean register latency less the tree root's
# arrival, from the routed partition's clock report
PARTITION_INSERTION_SLOW    ?= 185.8
PARTITION_INSERTION_TYPICAL ?= 139.0
PARTITION_INSERTION_FAST    ?= 112.8
export PARTITION_INSERTION_PS = $(PARTITION_INSERTION_SLOW)

# The partition's abstract blocks all of M6. Over its spine-side pin band the
# top takes the partition's routed M6 from its final DEF instead, so that the
# spine's wires can cross the partition's edge on the free tracks there.
# The top reaches each strip on a 1 um segment, at one of this many places
# across the band in turn, so that its wires climb on M7 spread over the band
PIN_SEGMENT_SLOTS := 35
ifeq ($(OUTLINE),A)
PIN_SEGMENT_REACH_UM := 0
else
PIN_SEGMENT_REACH_UM := 12
endif
PIN_BAND_UM := $(shell awk 'BEGIN { print $(SPINE_PIN_DEPTH) + 0.2 }')
export PIN_BAND_UM
$(CURDIR)/$(TOP_BUILD)/partition/tdma_copy.lef: $(PARTITION_ABSTRACT) $(PARTITION_DEF) flow/tdma_cluster/band_abstract.py flow/tdma_cluster.mk $(VIEWS_STAMP) $(OUTLINE_STAMP)
	mkdir -p $(@D)
	python3 flow/tdma_cluster/band_abstract.py --lef $(PARTITION_ABSTRACT) --def $(PARTITION_DEF) --band $(PIN_BAND_UM) \
	  --slots $(PIN_SEGMENT_SLOTS) --reach $(PIN_SEGMENT_REACH_UM) --straps $(M7_STRAP_OFFSET_UM),$(M7_STRAP_PITCH_UM),1.408 --out $@

OUTLINE_INPUTS := flow/tdma_cluster/partition_outline.py rtl/tdma_copy.sv rtl/tdma_pkg.sv
$(CURDIR)/$(OUTLINE_DIR)/tdma_copy.lef: $(OUTLINE_INPUTS)
	mkdir -p $(OUTLINE_DIR)
	$(OUTLINE_VIEWS) --lef $@
$(CURDIR)/$(OUTLINE_DIR)/tdma_copy_%.lib: $(OUTLINE_INPUTS)
	mkdir -p $(OUTLINE_DIR)
	$(OUTLINE_VIEWS) --corner $* --insertion $(PARTITION_INSERTION_$(shell echo $* | tr a-z A-Z)) --lib $@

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
           SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
           -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_FLOW_FILES := $(addprefix flow/tdma_cluster/,config.mk die.tcl floorplan.tcl fastroute.tcl taps.tcl pdn.tcl place_banks.tcl scan_stitch.tcl place_repair.tcl wire_rc.tcl) \
                  flow/common/scan_swap.tcl
$(TOP_PLACED): $(TOP_NETLIST) $(TOP_SDC) $(VIEWS_STAMP) $(OUTLINE_STAMP) $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) $(TOP_FLOW_FILES)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(TOP_PLACED) $(TOP_RESULTS)/3_place.sdc

# Clock tree: the spine's tree, the trunk to the partitions and repair
# A stage is run again whenever its own scripts change, so its results and
# those after it are removed first.
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
$(TOP_CTS): $(TOP_PLACED) $(addprefix flow/tdma_cluster/,pre_cts.tcl post_cts.tcl)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(TOP_CTS) > $(TOP_BUILD)/cts_run.log 2>&1 || { tail -30 $(TOP_BUILD)/cts_run.log; exit 1; }
	grep -E "FLW-014[34]|FLW-0157" $(TOP_WORK)/logs/asap7/tdma_cluster/base/4_1_cts.log

# Global route, judged by its overflow before detailed routing starts
TOP_GRT := $(TOP_RESULTS)/5_1_grt.odb
$(TOP_GRT): $(TOP_CTS) flow/tdma_cluster/layer_rc.tcl flow/tdma_cluster/grt_repair.tcl
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(TOP_GRT) > $(TOP_BUILD)/grt_run.log 2>&1 || { tail -30 $(TOP_BUILD)/grt_run.log; exit 1; }
	grep -E "^(Total|\[INFO GRT-(0096|9011)\]|\[INFO RSZ-00(32|40)\]|\[WARNING RSZ-006[24]\])" \
	  $(TOP_WORK)/logs/asap7/tdma_cluster/base/5_1_grt.log

# Detailed route, fill and the final database, then the sign-off views: DEF,
# GDS merged with the partition's, and the netlist
TOP_ROUTED := $(TOP_BUILD)/routed.stamp
$(TOP_ROUTED): $(TOP_GRT)
	rm -f $@
	$(TOP_FLOW) $(TOP_RESULTS)/6_final.gds > $(TOP_BUILD)/final_run.log 2>&1 || { tail -30 $(TOP_BUILD)/final_run.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_routed.odb
	md5sum $(TOP_BUILD)/final.def > $@

# Sign-off ECO: the last misses are mended on the routed database, timed on
# sign-off's own parasitics ("Cluster closure", Sign-off ECO). A first
# sign-off run of slack and electrical on the routed layout gives its SPEF
# files and its list of pins over their slew limit; the round resizes cells
# for setup at the slow corner, gives core inputs short of hold at the fast
# corner a weaker driver, gives the drivers of the listed pins the strongest
# buffer, and routes the changed nets again. Its database then takes the
# place of the fill stage's, and the flow's final report and GDS merge make
# the final views from it. SIGNOFF_ECO=0 leaves the routed layout as it is.
SIGNOFF_ECO ?= 1
TOP_PASS := $(TOP_BUILD)/signoff_pass
TOP_FINAL_DEF := $(TOP_BUILD)/final_def.stamp
TOP_FINAL := $(TOP_BUILD)/final.gds
ifeq ($(SIGNOFF_ECO),1)
$(TOP_FINAL_DEF): $(TOP_ROUTED) flow/tdma_cluster/signoff_eco.tcl
	rm -rf $(TOP_PASS) $(TOP_BUILD)/signoff_eco && mkdir -p $(TOP_BUILD)/signoff_eco
	status=0; $(SIGNOFF) run signoff/tdma_cluster.toml --only slack,electrical -j 4 --out $(TOP_PASS) \
	  -D top_build=$(TOP_BUILD) -D partition_lef=$(TOP_BUILD)/partition/tdma_copy.lef \
	  $(foreach corner,slow typical fast,-D partition_lib_$(corner)=$(PARTITION_LIB_$(shell echo $(corner) | tr a-z A-Z))) \
	  > $(TOP_BUILD)/signoff_pass.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR)|^ +fail " $(TOP_BUILD)/signoff_pass.log; \
	if [ $$status -gt 1 ]; then echo "sign-off pass: exit $$status"; exit 1; fi
	for file in parasitics/SS.spef parasitics/FF.spef timing/func/SS/max_slew.rpt; do \
	  test -s $(TOP_PASS)/$$file || { echo "sign-off pass: no $$file"; exit 1; }; done
	$(foreach step,hold setup apply,$(MAKE) --no-print-directory tdma_cluster-signoff-eco-step ECO_STEP_NAME=$(step) \
	  SIGNOFF_ECO_DATABASE=$(TOP_RESULTS)/6_routed.odb SIGNOFF_PARASITICS=$(TOP_PASS)/parasitics SIGNOFF_ECO_SETUP_REPAIR=1 SIGNOFF_ECO_HOLD_MARGIN_PS=0 \
	  SIGNOFF_ECO_PAD_CELLS= SIGNOFF_ECO_SLEW_REPORT=$(TOP_PASS)/timing/func/SS/max_slew.rpt &&) true
	grep -hE "FLW-018[1-8]" $(TOP_BUILD)/signoff_eco/*.log
	test -s $(TOP_BUILD)/signoff_eco/final_eco.odb
	cp $(TOP_BUILD)/signoff_eco/final_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_FLOW) do-6_report > $(TOP_BUILD)/final_eco_run.log 2>&1 || { tail -30 $(TOP_BUILD)/final_eco_run.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	md5sum $(TOP_BUILD)/final.def > $@
else
$(TOP_FINAL_DEF): $(TOP_ROUTED)
	md5sum $(TOP_BUILD)/final.def > $@
endif

# The partition's ECO is routed round the top's final wires
# (flow/tdma_copy.mk), and the top's GDS is then merged with the partition
# after it
$(TOP_FINAL): $(TOP_FINAL_DEF) $(PARTITION_ECO_GDS)
	$(if $(PARTITION_ECO_GDS),$(MAKE) --no-print-directory tdma_copy-eco)
	$(TOP_FLOW) $(if $(PARTITION_ECO_GDS),PARTITION_GDS=$(abspath $(PARTITION_ECO_GDS))) do-gds \
	  > $(TOP_BUILD)/final_gds_run.log 2>&1 || { tail -30 $(TOP_BUILD)/final_gds_run.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

# From a clean checkout to the routed top and its GDS, for make signoff
# The partition is built first, through its own abstract and GDS, unless the
# top is laid out on the outline.
.PHONY: tdma_cluster-gds
tdma_cluster-gds:
ifneq ($(PARTITION_VIEWS),outline)
	$(MAKE) --no-print-directory tdma_copy-gds
endif
	$(MAKE) --no-print-directory tdma_cluster-final tdma_cluster-clock-final

.PHONY: tdma_cluster-clock-final
tdma_cluster-clock-final: $(TOP_FINAL) scripts/clock_report_top.tcl $(PARTITION_LIB_TYPICAL)
	$(call tdma_cluster_clock,$(TOP_RESULTS)/6_final.odb,extracted,$(TOP_BUILD)/final_clock)

# Clock arrival at the partition pins and the spine's registers
# tdma_cluster_clock DATABASE, PARASITICS (placement or extracted), NAME
TOP_LIBS_CORNER = $(filter-out %_250407.lib.gz,$(foreach vt,$(SYNTH_VTS), \
  $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))))
define tdma_cluster_clock
	$(call layout_run,scripts/clock_report_top.tcl,$(3).log,DATABASE=$(1) SDC=$(abspath $(TOP_SDC)) PARASITICS=$(2) \
	  REPORT=$(abspath $(3).rpt) LIBS_SLOW="$(call TOP_LIBS_CORNER,SS) $(PARTITION_LIB_SLOW)" \
	  LIBS_TYPICAL="$(call TOP_LIBS_CORNER,TT) $(PARTITION_LIB_TYPICAL)" LIBS_FAST="$(call TOP_LIBS_CORNER,FF) $(PARTITION_LIB_FAST)" \
	  INSERTION_SLOW=$(PARTITION_INSERTION_SLOW) INSERTION_TYPICAL=$(PARTITION_INSERTION_TYPICAL) \
	  INSERTION_FAST=$(PARTITION_INSERTION_FAST) RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl LAYER_RC=$(CURDIR)/flow/tdma_cluster/layer_rc.tcl)
	cat $(3).rpt
endef

.PHONY: tdma_cluster-clock tdma_cluster-clock-grt
tdma_cluster-clock: $(TOP_CTS) scripts/clock_report_top.tcl $(PARTITION_LIB_TYPICAL)
	$(call tdma_cluster_clock,$(TOP_CTS),placement,$(TOP_BUILD)/cts_clock)

tdma_cluster-clock-grt: $(TOP_GRT) scripts/clock_report_top.tcl $(PARTITION_LIB_TYPICAL)
	$(call tdma_cluster_clock,$(TOP_GRT),global_routing,$(TOP_BUILD)/grt_clock)

# Trial of "Cluster closure", run rNe: an ECO round on the routed top, timed
# on the parasitics of a sign-off run (SIGNOFF_PARASITICS, the folder that
# holds its SS.spef and FF.spef). It writes signoff_eco/final_eco.def beside
# the top's final DEF and leaves that DEF as it is.
SIGNOFF_PARASITICS ?= build/signoff/tdma_cluster/parasitics
ECO_FILL_CELLS := $(foreach vt,R L,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
                    DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
# SIGNOFF_ECO_STEPS "hold setup apply" times each corner in a session of its
# own, as sign-off does (run rNf); "all" times both in one (run rNe).
SIGNOFF_ECO_STEPS ?= hold setup apply
# Margins, and the delay cells tried before a core input's partition pin
# (none in runs rNe and rNf)
SIGNOFF_ECO_HOLD_MARGIN_PS ?= 4
SIGNOFF_ECO_MAX_SLEW_PS ?= 320
SIGNOFF_ECO_PAD_CELLS ?=
# Setup repair by resizing on sign-off's parasitics (1 turns it on), and
# sign-off's own list of pins over their slew limit
SIGNOFF_ECO_SETUP_REPAIR ?= 0
SIGNOFF_ECO_DATABASE ?= $(TOP_RESULTS)/6_final.odb
SIGNOFF_ECO_SLEW_REPORT ?=
.PHONY: tdma_cluster-signoff-eco
tdma_cluster-signoff-eco: $(TOP_FINAL) flow/tdma_cluster/signoff_eco.tcl
	rm -rf $(TOP_BUILD)/signoff_eco && mkdir -p $(TOP_BUILD)/signoff_eco
	$(foreach step,$(SIGNOFF_ECO_STEPS),$(MAKE) --no-print-directory tdma_cluster-signoff-eco-step ECO_STEP_NAME=$(step) &&) true
	grep -hE "FLW-018[1-8]" $(TOP_BUILD)/signoff_eco/*.log
.PHONY: tdma_cluster-signoff-eco-step
tdma_cluster-signoff-eco-step:
	$(call layout_run,flow/tdma_cluster/signoff_eco.tcl,$(TOP_BUILD)/signoff_eco/$(ECO_STEP_NAME).log,ECO_STEP=$(ECO_STEP_NAME) \
	  ECO_TABLE=$(abspath $(TOP_BUILD))/signoff_eco/options.txt ECO_MAX_SLEW_PS=$(SIGNOFF_ECO_MAX_SLEW_PS) DATABASE=$(SIGNOFF_ECO_DATABASE) \
	  LIBS_SLOW="$(call TOP_LIBS_CORNER,SS) $(PARTITION_LIB_SLOW)" LIBS_FAST="$(call TOP_LIBS_CORNER,FF) $(PARTITION_LIB_FAST)" \
	  SDC=$(abspath $(TOP_SDC)) SPEF_SLOW=$(abspath $(SIGNOFF_PARASITICS))/SS.spef SPEF_FAST=$(abspath $(SIGNOFF_PARASITICS))/FF.spef \
	  ECO_HOLD_MARGIN_PS=$(SIGNOFF_ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=4 ECO_PAD_CELLS="$(SIGNOFF_ECO_PAD_CELLS)" \
	  ECO_DONT_USE="$(LAYOUT_DONT_USE)" ECO_SETUP_REPAIR=$(SIGNOFF_ECO_SETUP_REPAIR) ECO_SLEW_REPORT=$(if $(SIGNOFF_ECO_SLEW_REPORT),$(abspath $(SIGNOFF_ECO_SLEW_REPORT))) \
	  ECO_HOLD_DRIVER_CELLS="$(shell sed -n 's/^export ECO_HOLD_DRIVER_CELLS *= *//p' flow/tdma_cluster/config.mk)" \
	  ECO_SLEW_DRIVER_CELLS="BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
	  REPORT_DIR=$(abspath $(TOP_BUILD))/signoff_eco FASTROUTE_TCL=$(CURDIR)/flow/tdma_cluster/fastroute.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(ECO_FILL_CELLS)" \
	  DATABASE_OUT=$(abspath $(TOP_BUILD))/signoff_eco/final_eco.odb DEF_OUT=$(abspath $(TOP_BUILD))/signoff_eco/final_eco.def)

# Flat timing across both levels, in each mode, at the slow and fast corners
# It reads what is handed over: sign-off's netlist of each level and its
# extraction of each level at each corner (SS for slow, FF for fast), from
# the sign-off runs of make signoff (FLAT_SIGNOFF).
FLAT_SIGNOFF          ?= build/signoff
PARTITION_NETLIST     ?= $(FLAT_SIGNOFF)/tdma_copy/layout/final.v
PARTITION_SPEF_SLOW   ?= $(FLAT_SIGNOFF)/tdma_copy/parasitics/SS.spef
PARTITION_SPEF_FAST   ?= $(FLAT_SIGNOFF)/tdma_copy/parasitics/FF.spef
FLAT_TOP_NETLIST      ?= $(FLAT_SIGNOFF)/tdma_cluster/layout/final.v
FLAT_TOP_SPEF_SLOW    ?= $(FLAT_SIGNOFF)/tdma_cluster/parasitics/SS.spef
FLAT_TOP_SPEF_FAST    ?= $(FLAT_SIGNOFF)/tdma_cluster/parasitics/FF.spef
FLAT_DIR              := $(TOP_BUILD)/flat
FLAT_LIBS = $(call TOP_LIBS_CORNER,$(1)) $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

define flat_run
	$(call layout_run,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1).log,MODE=$(1) \
	  SDC=$(abspath constraints/tdma_cluster_$(1).sdc) TABLE=$(abspath $(FLAT_DIR)/$(1).tsv) \
	  TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
	  TOP_SPEF_SLOW=$(abspath $(FLAT_TOP_SPEF_SLOW)) TOP_SPEF_FAST=$(abspath $(FLAT_TOP_SPEF_FAST)) \
	  PARTITION_NETLIST=$(abspath $(PARTITION_NETLIST)) \
	  PARTITION_SPEF_SLOW=$(abspath $(PARTITION_SPEF_SLOW)) PARTITION_SPEF_FAST=$(abspath $(PARTITION_SPEF_FAST)) \
	  LIBS_SLOW="$(call FLAT_LIBS,SS)" LIBS_FAST="$(call FLAT_LIBS,FF)")
endef

# Every input must be there: a missing extraction fails the target
FLAT_INPUTS = $(PARTITION_NETLIST) $(PARTITION_SPEF_SLOW) $(PARTITION_SPEF_FAST) \
              $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST)
define flat_inputs
	@for file in $(FLAT_INPUTS); do test -s $$file || { echo "flat timing: $$file is missing"; exit 1; }; done
endef

.PHONY: tdma_cluster-flat
tdma_cluster-flat: scripts/flat_timing.tcl
	$(flat_inputs)
	mkdir -p $(FLAT_DIR)
	$(call flat_run,func)
	$(call flat_run,shift)
	cat $(FLAT_DIR)/func.tsv $(FLAT_DIR)/shift.tsv

# Flat timing of the globally routed top, with the router's estimated
# parasitics at both corners, for a layout that detailed routing has not
# closed; the partition is sign-off's, as above
TOP_GRT_NETLIST := $(TOP_BUILD)/grt.v
TOP_GRT_SPEF    := $(TOP_BUILD)/grt.spef
$(TOP_GRT_NETLIST): $(TOP_GRT) flow/tdma_cluster/grt_views.tcl flow/tdma_cluster/layer_rc.tcl
	$(call layout_run,flow/tdma_cluster/grt_views.tcl,$(TOP_BUILD)/grt_views.log,DATABASE=$(TOP_GRT) \
	  LIBS="$(call TOP_LIBS_CORNER,SS) $(PARTITION_LIB_SLOW)" PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  LAYER_RC=$(CURDIR)/flow/tdma_cluster/layer_rc.tcl NETLIST_OUT=$(abspath $@) SPEF_OUT=$(abspath $(TOP_GRT_SPEF)))

.PHONY: tdma_cluster-flat-grt
tdma_cluster-flat-grt: FLAT_DIR = $(TOP_BUILD)/flat_grt
tdma_cluster-flat-grt: FLAT_TOP_NETLIST = $(TOP_GRT_NETLIST)
tdma_cluster-flat-grt: FLAT_TOP_SPEF_SLOW = $(TOP_GRT_SPEF)
tdma_cluster-flat-grt: FLAT_TOP_SPEF_FAST = $(TOP_GRT_SPEF)
tdma_cluster-flat-grt: $(TOP_GRT_NETLIST) scripts/flat_timing.tcl
	$(flat_inputs)
	mkdir -p $(FLAT_DIR)
	$(call flat_run,func)
	$(call flat_run,shift)
	cat $(FLAT_DIR)/func.tsv $(FLAT_DIR)/shift.tsv

# Placed layout as DEF, for the checks and the picture
TOP_DEF := $(TOP_BUILD)/tdma_cluster_placed.def
$(TOP_DEF): $(TOP_PLACED) flow/tdma_cluster/write_def.tcl
	$(call layout_run,flow/tdma_cluster/write_def.tcl,$(TOP_BUILD)/write_def.log,PLACED_ODB=$(TOP_PLACED) PLACED_DEF=$(TOP_DEF))

.PHONY: tdma_cluster-synth tdma_cluster-place tdma_cluster-cts tdma_cluster-grt tdma_cluster-final \
        tdma_cluster-check tdma_cluster-check-fails \
        tdma_cluster-early tdma_cluster-picture tdma_cluster-route-estimate \
        tdma_cluster-report
tdma_cluster-synth: $(TOP_NETLIST)
tdma_cluster-place: $(TOP_DEF)
tdma_cluster-cts: $(TOP_CTS)
tdma_cluster-grt: $(TOP_GRT)
tdma_cluster-final: $(TOP_FINAL)

# Floorplan and scan targets held to the placed layout
CHECK_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef) --lef $(PARTITION_LEF)
CHECK_TOP := python3 scripts/check_floorplan.py --outline $(OUTLINE) --config flow/tdma_cluster/config.mk $(CHECK_LEFS) \
               --signoff signoff/tdma_cluster.toml --pending signoff/pending

tdma_cluster-check: $(TOP_DEF)
	$(CHECK_TOP) --def $(TOP_DEF)

# The check must fail on bad layouts of the outline: in outline A, the lower
# left partition lowered 12 um, and the die stretched to 1.60; in outline B,
# the upper row raised to 13 um pair channels, and the die stretched to 1.52
CHECK_FAILS_A := tdma_cluster-fails-wide-channel tdma_cluster-fails-taller-block
CHECK_FAILS_B := tdma_cluster-fails-pair-channel tdma_cluster-fails-tall-block
.PHONY: $(CHECK_FAILS_A) $(CHECK_FAILS_B)
tdma_cluster-check-fails: $(CHECK_FAILS_$(OUTLINE))
	test -n "$(CHECK_FAILS_$(OUTLINE))"

tdma_cluster-fails-wide-channel: $(TOP_DEF) tests/cases/tdma_cluster_wide_channel.awk
	awk -f tests/cases/tdma_cluster_wide_channel.awk $(TOP_DEF) > $(TOP_BUILD)/wide_channel.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/wide_channel.def > $(TOP_BUILD)/wide_channel.log
	grep "FAIL  pair channel u_part0 u_part2" $(TOP_BUILD)/wide_channel.log

tdma_cluster-fails-pair-channel: $(TOP_DEF) tests/cases/tdma_cluster_b_pair_channel.awk
	awk -f tests/cases/tdma_cluster_b_pair_channel.awk $(TOP_DEF) > $(TOP_BUILD)/pair_channel.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/pair_channel.def > $(TOP_BUILD)/pair_channel.log
	grep "FAIL  pair channel u_part0 u_part2" $(TOP_BUILD)/pair_channel.log
	grep "FAIL  pair channel u_part1 u_part3" $(TOP_BUILD)/pair_channel.log

tdma_cluster-fails-taller-block: $(TOP_DEF) tests/cases/tdma_cluster_tall_block.awk
	awk -f tests/cases/tdma_cluster_tall_block.awk $(TOP_DEF) > $(TOP_BUILD)/taller_block.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/taller_block.def > $(TOP_BUILD)/taller_block.log
	grep "FAIL  block aspect" $(TOP_BUILD)/taller_block.log

tdma_cluster-fails-tall-block: $(TOP_DEF) tests/cases/tdma_cluster_b_tall_block.awk
	awk -f tests/cases/tdma_cluster_b_tall_block.awk $(TOP_DEF) > $(TOP_BUILD)/tall_block.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/tall_block.def > $(TOP_BUILD)/tall_block.log
	grep "FAIL  block aspect" $(TOP_BUILD)/tall_block.log

# Sign-off's constraint and tap checks on the placed layout
tdma_cluster-early: $(TOP_DEF)
	$(SIGNOFF) run signoff/tdma_cluster.toml --early $(TOP_DEF)

# Pictures of the placed and the routed layout
# 2,400 pixels for the die's height, about 1.9 pixels a row. The README
# takes a small one of the routed layout.
TOP_PICTURE_HEIGHT := 2400
TOP_PICTURE_DIR    ?= runs
tdma_cluster-picture: $(TOP_DEF)
	$(call view_run,flow/tdma_cluster/picture.tcl,$(TOP_BUILD)/picture.log,DEF=$(TOP_DEF) \
	  PICTURE=$(TOP_PICTURE_DIR)/tdma_cluster_place.png HEIGHT=$(TOP_PICTURE_HEIGHT))

.PHONY: tdma_cluster-route-picture tdma_cluster-readme-picture tdma_cluster-unit-picture tdma_cluster-unit-area
tdma_cluster-route-picture: $(TOP_FINAL)
	$(call view_run,flow/tdma_cluster/picture.tcl,$(TOP_BUILD)/route_picture.log,DEF=$(TOP_BUILD)/final.def \
	  PICTURE=$(TOP_PICTURE_DIR)/tdma_cluster_route.png HEIGHT=$(TOP_PICTURE_HEIGHT))

tdma_cluster-readme-picture: $(TOP_FINAL)
	$(call view_run,flow/tdma_cluster/picture.tcl,$(TOP_BUILD)/readme_picture.log,DEF=$(TOP_BUILD)/final.def \
	  PICTURE=$(TOP_PICTURE_DIR)/tdma_cluster.png HEIGHT=480)

# The routed layout with the spine's cells coloured by unit and a legend
tdma_cluster-unit-picture: $(TOP_FINAL)
	$(call view_run,flow/tdma_cluster/unit_picture.tcl,$(TOP_BUILD)/unit_picture.log,DEF=$(TOP_BUILD)/final.def \
	  PICTURE=$(TOP_PICTURE_DIR)/tdma_cluster_units.png HEIGHT=$(TOP_PICTURE_HEIGHT))
	grep -E "^(spine cells|unit )" $(TOP_BUILD)/unit_picture.log

# The spine's cell area by unit and floorplan region, with the clock, port
# and repair buffers apart and repair's delay cells by master and step
tdma_cluster-unit-area: $(TOP_FINAL) flow/tdma_cluster/unit_area.tcl flow/tdma_cluster/unit_map.tcl
	$(call view_run,flow/tdma_cluster/unit_area.tcl,$(TOP_BUILD)/unit_area.log,DEF=$(TOP_BUILD)/final.def)
	sed -n '/^floorplan:/,$$p' $(TOP_BUILD)/unit_area.log

# Global-route overflow by floorplan region and direction, from the
# router's congestion report of the last global route
.PHONY: tdma_cluster-congestion-summary
tdma_cluster-congestion-summary: $(TOP_GRT) scripts/congestion_summary.py
	python3 scripts/congestion_summary.py --report $(TOP_WORK)/reports/asap7/tdma_cluster/base/congestion.rpt \
	  --def $(TOP_DEF) --lef $(PARTITION_LEF)

# The placed layout with the spine's cells coloured by unit, for trials of
# the unit regions (PLACE_UNIT_PICTURE names the file under runs/)
PLACE_UNIT_PICTURE ?= tdma_cluster_place_units.png
.PHONY: tdma_cluster-place-unit-picture
tdma_cluster-place-unit-picture: $(TOP_DEF)
	$(call view_run,flow/tdma_cluster/unit_picture.tcl,$(TOP_BUILD)/place_unit_picture.log,DEF=$(TOP_DEF) \
	  PICTURE=$(TOP_PICTURE_DIR)/$(PLACE_UNIT_PICTURE) HEIGHT=1200)
	grep -E "^(spine cells|unit )" $(TOP_BUILD)/place_unit_picture.log

# Global route of the placed layout, for the congestion of the spine buses
tdma_cluster-route-estimate: $(TOP_PLACED) flow/tdma_cluster/route_estimate.tcl
	$(call layout_run,flow/tdma_cluster/route_estimate.tcl,$(TOP_BUILD)/route_estimate.log,PLACED_ODB=$(TOP_PLACED) CONGESTION_REPORT=$(TOP_BUILD)/congestion.rpt)
	grep -A12 "Final congestion report" $(TOP_BUILD)/route_estimate.log

# Worst paths and cell count of the placed layout
tdma_cluster-report: $(TOP_PLACED) flow/tdma_cluster/report.tcl
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) run RUN_SCRIPT=$(CURDIR)/flow/tdma_cluster/report.tcl \
	  > $(TOP_BUILD)/report.log 2>&1 || { tail -30 $(TOP_BUILD)/report.log; exit 1; }
	grep -E "^(slack|worst|tns|wns|cells) " $(TOP_BUILD)/report.log
