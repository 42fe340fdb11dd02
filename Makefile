# DOTTEREL-TDMA: build, checks and sign-off from the repository root

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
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
	@echo "make handoff    the hand-off views of both levels in build/handoff"

# Function and constraints of both levels, and the partition through global placement
.PHONY: check check-function check-layout check-floorplan
check: check-function check-layout check-floorplan

check-function:
	$(SIGNOFF) run signoff/tdma_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/tdma_cluster
	$(SIGNOFF) run signoff/tdma_copy.toml --only lock,design,bench -j 4 --out $(CI_OUT)/tdma_copy
	$(MAKE) --no-print-directory xprop-rtl

# The top is synthesized on the partition's outline views, since CI builds no abstract
check-layout: tdma_copy-ci
	$(MAKE) --no-print-directory PARTITION_VIEWS=outline tdma_cluster-synth
	$(SIGNOFF) run signoff/tdma_cluster.toml --early $(TOP_NETLIST) -j 4 --out $(CI_OUT)/tdma_cluster.early

# The placed partition, and the placed top on the partition's outline
check-floorplan: tdma_copy-gp
	python3 scripts/check_floorplan.py --def $(COPY_BUILD)/placed_gp.def --config flow/tdma_copy/config.mk \
	  $(addprefix --lef ,$(COPY_LEFS))
	$(MAKE) --no-print-directory PARTITION_VIEWS=outline tdma_cluster-check tdma_cluster-check-fails

# SLVT share of each level's final netlist, and the check on a bad netlist
.PHONY: vt-share vt-share-fails
vt-share: $(COPY_BUILD)/final.v $(TOP_BUILD)/final.v
	python3 scripts/vt_share.py $(COPY_BUILD)/final.v --name tdma_copy
	python3 scripts/vt_share.py $(TOP_BUILD)/final.v --name tdma_cluster

vt-share-fails:
	! python3 scripts/vt_share.py tests/cases/vt_share_slvt.v --name vt_share_slvt

# Every level from a clean checkout to GDS, then sign-off of each level and the
# project's own checks. Every step runs; the target fails if any of them did.
SIGNOFF_OUT := build/signoff
OWN_CHECKS  := vt-share vt-share-fails xprop scan-shift tdma_cluster-check tdma_cluster-check-fails \
               tdma_cluster-clock-final tdma_cluster-flat

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory tdma_cluster-gds
	status=0; \
	$(SIGNOFF) run signoff/tdma_copy.toml -j 4 --out $(SIGNOFF_OUT)/tdma_copy || status=1; \
	$(SIGNOFF) run signoff/tdma_cluster.toml -j 4 --out $(SIGNOFF_OUT)/tdma_cluster || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Hand-off views of both levels
HANDOFF := build/handoff
.PHONY: handoff
handoff: tdma_cluster-gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/tdma_copy $(HANDOFF)/tdma_cluster
	cp $(COPY_BUILD)/final.gds $(COPY_BUILD)/final.v $(COPY_RESULTS)/6_final.spef $(HANDOFF)/tdma_copy/
	cp $(COPY_BUILD)/abstract/tdma_copy.lef $(COPY_BUILD)/abstract/tdma_copy_*.lib $(HANDOFF)/tdma_copy/
	cp constraints/tdma_copy_func.sdc constraints/tdma_copy_shift.sdc constraints/tdma_copy_ports.tcl $(HANDOFF)/tdma_copy/
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_RESULTS)/6_final.spef $(HANDOFF)/tdma_cluster/
	cp constraints/tdma_cluster_func.sdc constraints/tdma_cluster_shift.sdc $(HANDOFF)/tdma_cluster/
	cp -r $(TOP_BUILD)/flat $(HANDOFF)/tdma_cluster/flat_timing
	ls -l $(HANDOFF)/*
