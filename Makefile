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
