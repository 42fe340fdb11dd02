# DOTTEREL-TDMA: build, checks and sign-off from the repository root

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/outline.mk
include flow/tdma_copy.mk
include flow/tdma_cluster.mk
include tests/checks.mk
include model/model.mk

CI_OUT := build/ci

.PHONY: help
help:
	@echo "make check      checks that run on every landing (the test command)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make model      the protocol models (outside CI)"
	@echo "make views      the hand-off views of both levels in build/views"

# Function and constraints of both levels, and the partition through global placement
.PHONY: check check-function check-layout check-floorplan
check: check-function check-layout check-floorplan

check-function:
	$(SIGNOFF) run signoff/tdma_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/tdma_cluster
	$(SIGNOFF) run signoff/tdma_copy.toml --only lock,design,bench -j 4 --out $(CI_OUT)/tdma_copy
	$(SIGNOFF) run signoff/tdma_copy-eco.toml --only lock -j 4 --out $(CI_OUT)/tdma_copy-eco
	$(MAKE) --no-print-directory xprop-rtl

# The top is synthesized on the partition's outline views, since CI builds no abstract
check-layout: tdma_copy-ci
	$(MAKE) --no-print-directory PARTITION_VIEWS=outline tdma_cluster-synth
	$(SIGNOFF) run signoff/tdma_cluster.toml --early $(TOP_NETLIST) -j 4 --out $(CI_OUT)/tdma_cluster.early

# The partition after placement and its repair, which bring its utilization
# within half a point of the routed one, and the placed top on the
# partition's outline
CHECK_COPY := python3 scripts/check_floorplan.py --outline $(OUTLINE) --config flow/tdma_copy/config.mk \
                $(addprefix --lef ,$(COPY_LEFS)) --pending signoff/pending
check-floorplan: tdma_copy-place
	$(CHECK_COPY) --def $(COPY_BUILD)/placed.def
	awk -f tests/cases/tdma_copy_sparse.awk $(COPY_BUILD)/placed.def > $(COPY_BUILD)/sparse.def
	! $(CHECK_COPY) --def $(COPY_BUILD)/sparse.def > $(COPY_BUILD)/sparse.log
	grep "FAIL  utilization" $(COPY_BUILD)/sparse.log
	awk -f tests/cases/tdma_copy_tall.awk $(COPY_BUILD)/placed.def > $(COPY_BUILD)/tall.def
	! $(CHECK_COPY) --def $(COPY_BUILD)/tall.def > $(COPY_BUILD)/tall.log
	grep "FAIL  partition aspect" $(COPY_BUILD)/tall.log
	$(MAKE) --no-print-directory PARTITION_VIEWS=outline tdma_cluster-check tdma_cluster-check-fails

# SLVT share of each level's final netlist, and the check on a bad netlist
.PHONY: vt-share vt-share-fails
vt-share: $(COPY_ECO)/final.v $(TOP_BUILD)/final.v
	python3 scripts/vt_share.py $(COPY_ECO)/final.v --name tdma_copy
	python3 scripts/vt_share.py $(TOP_BUILD)/final.v --name tdma_cluster

vt-share-fails:
	! python3 scripts/vt_share.py tests/cases/vt_share_slvt.v --name vt_share_slvt

# Every level from a clean checkout to GDS, then sign-off of each level and the
# project's own checks. Every step runs; the target fails if any of them did.
SIGNOFF_OUT := build/signoff
# SIGNOFF_RECORD=--record has each level's sign-off write its figures to
# runs/signoff.csv instead of comparing them, after a change of its layout.
# The partition's sign-off is that of its ECO on the frozen layout.
SIGNOFF_RECORD ?=
OWN_CHECKS  := vt-share vt-share-fails xprop scan-shift tdma_cluster-check tdma_cluster-check-fails \
               tdma_cluster-clock-final tdma_cluster-flat

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory tdma_cluster-gds
	status=0; \
	$(SIGNOFF) run signoff/tdma_copy-eco.toml -j 4 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdma_copy || status=1; \
	$(SIGNOFF) run signoff/tdma_cluster.toml -j 4 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tdma_cluster || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Hand-off views of both levels, for chip integration
# They are gathered from the final databases of a make signoff tree, which
# is not laid out again. The partition's abstract, the clock reports and flat
# timing are made again by the flow's own rules from those databases, since a
# report left in build/ may be from an older layout. Every file is held to
# the sign-off record of its run, and a view that is missing or from another
# run fails the target.
VIEWS_DIR          ?= build/views
VIEWS_COPY_RESULTS ?= $(COPY_ECO_RESULTS)
VIEWS_TOP_RESULTS  ?= $(TOP_RESULTS)
VIEWS_WORK         := $(VIEWS_DIR)/work
VIEWS_ABSTRACT     := $(VIEWS_WORK)/abstract
VIEWS_THREADS      := 3

# Destination in the views, and its source
VIEWS_COPY := \
  tdma_copy/tdma_copy.gds=$(COPY_ECO)/final.gds \
  tdma_copy/tdma_copy.lef=$(VIEWS_ABSTRACT)/tdma_copy.lef \
  $(foreach corner,slow typical fast,tdma_copy/tdma_copy_$(corner).lib=$(VIEWS_ABSTRACT)/tdma_copy_$(corner).lib) \
  tdma_copy/tdma_copy.v=$(SIGNOFF_OUT)/tdma_copy/layout/final.v \
  tdma_copy/tdma_copy.pg.v=$(SIGNOFF_OUT)/tdma_copy/layout/final.pg.v \
  $(foreach corner,SS TT FF,tdma_copy/tdma_copy_$(corner).spef=$(SIGNOFF_OUT)/tdma_copy/parasitics/$(corner).spef) \
  $(foreach file,tdma_copy_func.sdc tdma_copy_shift.sdc tdma_copy_ports.tcl,tdma_copy/constraints/$(file)=constraints/$(file)) \
  tdma_copy/clock.rpt=$(VIEWS_WORK)/tdma_copy_clock.rpt
VIEWS_TOP := \
  tdma_cluster/tdma_cluster.gds=$(TOP_BUILD)/final.gds \
  tdma_cluster/tdma_cluster.v=$(SIGNOFF_OUT)/tdma_cluster/layout/final.v \
  tdma_cluster/tdma_cluster.pg.v=$(SIGNOFF_OUT)/tdma_cluster/layout/final.pg.v \
  $(foreach corner,SS TT FF,tdma_cluster/tdma_cluster_$(corner).spef=$(SIGNOFF_OUT)/tdma_cluster/parasitics/$(corner).spef) \
  $(foreach file,tdma_cluster_func.sdc tdma_cluster_shift.sdc,tdma_cluster/constraints/$(file)=constraints/$(file)) \
  tdma_cluster/clock.rpt=$(VIEWS_WORK)/tdma_cluster_clock.rpt \
  $(foreach file,func.tsv func.log shift.tsv shift.log,tdma_cluster/flat/$(file)=$(VIEWS_WORK)/flat/$(file))
VIEWS_BUDGETS := \
  budgets/budgets.rst=doc/budgets.rst \
  budgets/port_budgets.csv=$(VIEWS_WORK)/port_budgets.csv

# Checks
# Sign-off records the hash of every file it reads, but not of the flow's
# databases, so a results folder is tied to its run by the DEF in it.
VIEWS_CHECKS := \
  $(foreach level,tdma_copy tdma_cluster,--signoff $(level)=$(SIGNOFF_OUT)/$(level)) \
  --signed $(COPY_ECO)/final.def --signed $(TOP_BUILD)/final.def --signed $(PARTITION_LEF) \
  --signed $(VIEWS_COPY_RESULTS)/6_final.def=$(COPY_ECO)/final.def \
  --signed $(VIEWS_TOP_RESULTS)/6_final.def=$(TOP_BUILD)/final.def \
  $(foreach corner,slow typical fast,--record tdma_copy/tdma_copy_$(corner).lib=$(COPY_ECO_ABSTRACT)/tdma_copy_$(corner).lib) \
  --outline partition_gds=$(COPY_ECO)/final.gds:tdma_copy --outline partition_def=$(COPY_ECO)/final.def \
  --outline partition_abstract=$(VIEWS_ABSTRACT)/tdma_copy.lef --outline top_partition_lef=$(PARTITION_LEF) \
  --outline top_gds_partition=$(TOP_BUILD)/final.gds:tdma_copy \
  --log $(VIEWS_WORK)/port_budgets.csv=$(VIEWS_WORK)/port_budgets.log --log $(VIEWS_WORK)=$(VIEWS_WORK)/make.log \
  --origin '$(VIEWS_ABSTRACT)=make tdma_copy-abstract on $(VIEWS_COPY_RESULTS)' \
  --origin '$(VIEWS_WORK)/tdma_copy_clock=scripts/clock_report.tcl on $(VIEWS_COPY_RESULTS)' \
  --origin '$(VIEWS_WORK)/tdma_cluster_clock=scripts/clock_report_top.tcl on $(VIEWS_TOP_RESULTS)' \
  --origin '$(VIEWS_WORK)/flat=scripts/flat_timing.tcl on the netlists and SS and FF extractions of $(SIGNOFF_OUT)/tdma_cluster and $(SIGNOFF_OUT)/tdma_copy' \
  --origin '$(VIEWS_WORK)/port_budgets.csv=scripts/port_budgets.py from doc/budgets.rst' \
  --gap 'tdma_cluster/flat at the typical corner=scripts/flat_timing.tcl times the slow and fast corners only' \
  --gap 'tdma_cluster/tdma_cluster.lef and .lib=no rule writes an abstract or timing view of the cluster itself'

.PHONY: views handoff
handoff: views

# The abstract and the reports are made in a second make, which runs on
# after a failure (-k) and takes the views' folders for the partition's.
# Every step runs, and a failed step fails the target at the end.
VIEWS_MAKE := $(MAKE) --no-print-directory -k VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_COPY_RESULTS=$(abspath $(VIEWS_COPY_RESULTS)) VIEWS_TOP_RESULTS=$(abspath $(VIEWS_TOP_RESULTS)) \
  LAYOUT_THREADS=$(VIEWS_THREADS) COPY_RESULTS=$(abspath $(VIEWS_COPY_RESULTS)) COPY_ABSTRACT=$(abspath $(VIEWS_ABSTRACT))
views:
	rm -rf $(addprefix $(VIEWS_DIR)/,tdma_copy tdma_cluster budgets work MANIFEST.tsv MISSING.txt PROVENANCE.txt)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_MAKE) tdma_copy-abstract views-clock-copy views-clock-top views-flat > $(VIEWS_WORK)/make.log 2>&1 \
	  || echo "abstract and reports" >> $(VIEWS_WORK)/failed
	python3 scripts/port_budgets.py --csv $(VIEWS_WORK)/port_budgets.csv > $(VIEWS_WORK)/port_budgets.log 2>&1 \
	  || echo "port budgets" >> $(VIEWS_WORK)/failed
	python3 scripts/handoff_views.py --out $(VIEWS_DIR) $(addprefix --view ,$(VIEWS_COPY) $(VIEWS_TOP) $(VIEWS_BUDGETS)) \
	  $(VIEWS_CHECKS) || echo "views and their checks" >> $(VIEWS_WORK)/failed
	@if [ -s $(VIEWS_WORK)/failed ]; then echo "views: failed: $$(paste -sd, $(VIEWS_WORK)/failed)"; exit 1; fi

# Clock reports and flat timing of the views, by the flow's own macros
.PHONY: views-clock-copy views-clock-top views-flat
views-clock-copy views-clock-top views-flat: LAYOUT_THREADS = $(VIEWS_THREADS)
views-clock-top: PARTITION_LIB_SLOW = $(abspath $(VIEWS_ABSTRACT))/tdma_copy_slow.lib
views-clock-top: PARTITION_LIB_TYPICAL = $(abspath $(VIEWS_ABSTRACT))/tdma_copy_typical.lib
views-clock-top: PARTITION_LIB_FAST = $(abspath $(VIEWS_ABSTRACT))/tdma_copy_fast.lib
views-flat: FLAT_DIR = $(VIEWS_WORK)/flat
views-flat: FLAT_SIGNOFF = $(SIGNOFF_OUT)

views-clock-copy:
	$(call tdma_copy_clock,$(abspath $(VIEWS_COPY_RESULTS))/6_final.odb,$(COPY_SDC),extracted,$(VIEWS_WORK)/tdma_copy_clock)

views-clock-top:
	$(call tdma_cluster_clock,$(abspath $(VIEWS_TOP_RESULTS))/6_final.odb,extracted,$(VIEWS_WORK)/tdma_cluster_clock)

views-flat:
	$(flat_inputs)
	mkdir -p $(FLAT_DIR)
	$(call flat_run,func)
	$(call flat_run,shift)
