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
.PHONY: check check-function check-layout
check: check-function check-layout

check-function:
	$(SIGNOFF) run signoff/tdma_cluster.toml --only lock,design,bench --out $(CI_OUT)/tdma_cluster
	$(SIGNOFF) run signoff/tdma_copy.toml --only lock,design,bench --out $(CI_OUT)/tdma_copy
	$(MAKE) --no-print-directory xprop-rtl

check-layout: tdma_copy-ci
	$(SIGNOFF) run signoff/tdma_copy.toml --early $(COPY_BUILD)/placed_gp.def --out $(CI_OUT)/tdma_copy.early
	$(SIGNOFF) run signoff/tdma_cluster.toml --early $(TOP_NETLIST) --out $(CI_OUT)/tdma_cluster.early
