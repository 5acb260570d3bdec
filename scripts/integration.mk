# Integration figures of the routed top

INTEGRATION_DIR ?= build/integration
LATENCY_CORNERS ?= SS TT FF
LATENCY_DB ?= build/flow_top_eco/final.odb
LATENCY_SPEF ?= build/flow_top_eco/final.spef
LATENCY_SLICE_VIEWS ?= build/flow_slice
PIN_TABLE_DEF ?= build/flow_top_eco/final.def

.PHONY: clock-latency pin-table
clock-latency: SHELL := /bin/bash

# Measure each corner in a session of its own, since one session with several corners mixes their latencies.
# The layout is read as it stands, so that this target never starts a build of it.
clock-latency:
	@mkdir -p $(INTEGRATION_DIR)/clock_latency
	@status=0; \
	for corner in $(LATENCY_CORNERS); do \
	  echo "clock-latency: $$corner"; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LATENCY_CORNER=$$corner LATENCY_DB=$(LATENCY_DB) \
	    LATENCY_SPEF=$(LATENCY_SPEF) LATENCY_SLICE_VIEWS=$(LATENCY_SLICE_VIEWS) LATENCY_SDC=constraints/lmu_top.func.sdc \
	    LATENCY_OUT=$(INTEGRATION_DIR)/clock_latency \
	    $(PNR) scripts/clock_latency.tcl > $(INTEGRATION_DIR)/clock_latency/$$corner.log 2>&1 || status=1; \
	  grep "^latency: " $(INTEGRATION_DIR)/clock_latency/$$corner.log || { echo "clock-latency: no result at $$corner"; status=1; }; \
	  grep -q "^latency: PASS" $(INTEGRATION_DIR)/clock_latency/$$corner.log || status=1; \
	done; \
	exit $$status

# Write the pin table of the integration notes from the routed top
pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEF) > doc/pin_table.rst
