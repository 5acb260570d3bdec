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

.PHONY: help ci model signoff-function signoff-early signoff final-checks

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
	@echo "make signoff         both levels rebuilt to GDS and signed off, then final-checks"
	@echo "make final-checks    the project's own checks on the final netlists"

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

# Rebuild both levels to GDS and sign each off, the slice first, then run the project's own checks
# on the final netlists. Every step runs, and the target fails at the end if any step failed.
SIGNOFF_LOCK ?= /tmp/lmu_signoff.lock
FINAL_TOP = build/flow_top/final
FINAL_SLICE = build/flow_slice/final

signoff:
	@failed=""; \
	step() { echo "signoff: $$1"; shift; "$$@" || failed="$$failed $$1"; }; \
	step slice-layout $(MAKE) -s slice-final; \
	step slice-signoff flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/lmu_slice.toml -j 8; \
	step top-layout $(MAKE) -s top-gds; \
	step top-signoff flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/lmu_top.toml -j 8; \
	step final-checks $(MAKE) -s final-checks; \
	echo "signoff: failed steps:$${failed:- none}"; \
	test -z "$$failed"

# Run the project's own checks on the final netlists and layouts
final-checks:
	@failed=""; \
	check() { echo "final-checks: $$3"; "$$@" || failed="$$failed $$3"; }; \
	check $(MAKE) -s flat-timing; \
	check $(MAKE) -s check-isolation NETLIST=$(FINAL_TOP).v; \
	check $(MAKE) -s check-vt-unit TOP_NETLIST=$(FINAL_TOP).v SLICE_NETLIST=$(FINAL_SLICE).v; \
	check $(MAKE) -s reset-xcheck-netlist XCHECK_TOP_NETLIST=$(FINAL_TOP).v XCHECK_SLICE_DESIGN=$(FINAL_SLICE).v; \
	check $(MAKE) -s power-cycle-netlist SIMS_TOP_NETLIST=$(FINAL_TOP).v SIMS_SLICE_NETLIST=$(FINAL_SLICE).v; \
	check $(MAKE) -s scan-shift SCAN_TOP_NETLIST=$(FINAL_TOP).v SCAN_SLICE_NETLIST=$(FINAL_SLICE).v; \
	check $(MAKE) -s slice-floorplan-check; \
	check $(MAKE) -s top-rules; \
	echo "final-checks: failed:$${failed:- none}"; \
	test -z "$$failed"
