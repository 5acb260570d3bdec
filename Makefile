# Tolosa-LMU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

SIGNOFF ?= signoff
LEVELS = lmu_slice lmu_top

include tools/tools.mk
include tools/sim.mk
include tools/pnr.mk
include tools/pnr_top.mk
include flow/flow.mk
include flow/flow_top.mk
include scripts/checks.mk
include scripts/sims.mk
include scripts/flat.mk

.PHONY: help ci model signoff-function signoff-early signoff views

help:
	@echo "make ci              checks that run on every landing (the test command)"
	@echo "make bench           testbench runs in the four-state simulator"
	@echo "make bench-verilator testbench runs in Verilator"
	@echo "make model           protocol model checking (outside CI)"
	@echo "make synth           synthesis of both levels"
	@echo "make slice-place     slice floorplan, grid, scan swap and placement"
	@echo "make top-place       top floorplan, grid and placement"
	@echo "make signoff-early   constraint and tap checks of both levels"
	@echo "make flat-timing     timing of the top with every slice linked flat"
	@echo "make signoff         full sign-off of both levels"

# Run the continuous-integration steps
ci:
	bash scripts/ci.sh

# Check the protocol models
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/run_models.sh

# Run the function group of both levels
signoff-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff_function/$$level || exit 1; \
	done

# Run the early checks on the placed slice and the synthesized top
signoff-early: slice-place synth-top
	$(SIGNOFF) run signoff/lmu_slice.toml --early $(SLICE_FLOW_DIR)/placed.def --out build/signoff_early/lmu_slice
	$(SIGNOFF) run signoff/lmu_top.toml --early $(SYNTH_DIR)/lmu_top/synth.v --out build/signoff_early/lmu_top

# Run every check of both levels, slice first
signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done
