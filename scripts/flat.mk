# Flat timing of lmu_top with its slices

ifndef FLAT_STA
include tools/flat.mk
endif

FLAT_DIR ?= build/flat
FLAT_DATA ?= signoff
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF TT
FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_TOP_RUN ?= lmu_top
FLAT_SLICE_LEF ?= build/flow_slice/lmu_slice.lef
FLAT_RUN_DIR = $(FLAT_DIR)/$(FLAT_DATA)

# The default run reads sign-off's netlists and parasitics, where % stands for the corner.
# A routed or placed run takes the layout flows' DEFs and derives netlists and parasitics from them.
ifeq ($(FLAT_DATA),signoff)
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF_DIR)/lmu_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_DIR)/$(FLAT_TOP_RUN)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF_DIR)/lmu_slice/parasitics/%.spef
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF_DIR)/$(FLAT_TOP_RUN)/parasitics/%.spef
FLAT_CLOCKS ?= propagated
FLAT_INPUTS =
else
ifeq ($(FLAT_DATA),routed)
FLAT_SLICE_DEF ?= build/flow_slice/final.def
FLAT_TOP_DEF ?= build/flow_top/final.def
FLAT_CLOCKS ?= propagated
else ifeq ($(FLAT_DATA),placed)
FLAT_SLICE_DEF ?= build/flow_slice/placed.def
FLAT_TOP_DEF ?= build/flow_top/placed.def
FLAT_CLOCKS ?= ideal
else
$(error FLAT_DATA is signoff, routed or placed, not $(FLAT_DATA))
endif
FLAT_SLICE_NETLIST ?= $(FLAT_RUN_DIR)/lmu_slice.v
FLAT_TOP_NETLIST ?= $(FLAT_RUN_DIR)/lmu_top.v
FLAT_SLICE_SPEF ?= $(FLAT_RUN_DIR)/lmu_slice.spef
FLAT_TOP_SPEF ?= $(FLAT_RUN_DIR)/lmu_top.spef
FLAT_INPUTS = $(filter $(FLAT_RUN_DIR)/%,$(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF))
endif

flat_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: flat-timing flat-timing-selftest flat-parasitics
flat-timing flat-timing-selftest: SHELL := /bin/bash

# Derive each level's netlist and parasitics from its DEF
define flat_parasitics
	@mkdir -p $(FLAT_RUN_DIR)
	$(flat_env) FLAT_STEP=parasitics FLAT_DEF=$(1) FLAT_BLOCK_LEFS="$(2)" FLAT_NETLIST_OUT=$(basename $@).v FLAT_SPEF_OUT=$@ \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; rm -f $@; exit 1)
	@grep "^flat: " $(basename $@).log
endef

$(FLAT_RUN_DIR)/lmu_slice.spef: $(FLAT_SLICE_DEF) scripts/flat_timing.tcl
	$(call flat_parasitics,$(FLAT_SLICE_DEF),)

$(FLAT_RUN_DIR)/lmu_top.spef: $(FLAT_TOP_DEF) $(FLAT_SLICE_LEF) scripts/flat_timing.tcl
	$(call flat_parasitics,$(FLAT_TOP_DEF),$(FLAT_SLICE_LEF))

flat-parasitics: $(FLAT_INPUTS)

# Time every mode and corner in a session of its own, since a session with several corners mixes their clock latencies
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_RUN_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    out=$(FLAT_RUN_DIR)/$${mode}_$$corner; \
	    rm -rf $$out; mkdir -p $$out; \
	    slice_spef='$(FLAT_SLICE_SPEF)'; top_spef='$(FLAT_TOP_SPEF)'; \
	    echo "flat-timing: $$mode mode at $$corner"; \
	    $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DATA=$(FLAT_DATA) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$$out \
	      FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      FLAT_SLICE_SPEF=$${slice_spef//%/$$corner} FLAT_TOP_SPEF=$${top_spef//%/$$corner} \
	      $(FLAT_STA) scripts/flat_timing.tcl > $$out/flat.log 2>&1 || status=1; \
	    grep "^flat: \(linked\|read\|every\|PASS\|FAIL\)" $$out/flat.log || { echo "flat-timing: no result in $$out/flat.log"; status=1; }; \
	    if [ ! -s $$out/summary.txt ]; then \
	      printf '%-6s %-3s %-7s %s\n' $$mode $$corner $(FLAT_DATA) "not timed: $$(grep -m1 '^flat: FAIL' $$out/flat.log | cut -c12-)" > $$out/summary.txt; \
	    fi; \
	  done; \
	done; \
	{ echo "Flat timing of lmu_top with its slices from $(FLAT_DATA) data, $(FLAT_CLOCKS) clocks"; \
	  echo "Netlists: $(FLAT_SLICE_NETLIST), $(FLAT_TOP_NETLIST)"; \
	  echo "Parasitics: $(FLAT_SLICE_SPEF), $(FLAT_TOP_SPEF)"; \
	  for spef in $(FLAT_INPUTS); do grep -h "^flat: .* from the" $${spef%.spef}.log | cut -c7-; done; \
	  echo "Slack in ps. Each endpoint counts once, and the last two columns count endpoints with negative slack."; \
	  echo "Crossing rows count the slice pins of an interface, and rows within a level count its register data pins."; echo; \
	  printf '%-6s %-3s %-7s %9s %10s %9s %10s %9s %9s %9s\n' mode cnr data "WNS" "TNS" "hold WNS" "hold TNS" endpoints "setup neg" "hold neg"; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do cat $(FLAT_RUN_DIR)/$${mode}_$$corner/summary.txt; done; done; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    if [ -s $(FLAT_RUN_DIR)/$${mode}_$$corner/crossings.txt ]; then \
	      echo; echo "Crossings between top and slices, $$mode mode at $$corner"; cat $(FLAT_RUN_DIR)/$${mode}_$$corner/crossings.txt; \
	      cat $(FLAT_RUN_DIR)/$${mode}_$$corner/worst.txt; \
	    fi; \
	  done; done; \
	} > $(FLAT_RUN_DIR)/flat_timing.rpt; \
	echo; cat $(FLAT_RUN_DIR)/flat_timing.rpt; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL, see $(FLAT_RUN_DIR)/*/flat.log"; else echo "flat-timing: PASS"; fi; \
	exit $$status

# Show that the script stops on a missing file, an unlinked slice, parasitics of the wrong block or of part of
# the slice, constraints that time nothing, and negative slack. The bad inputs are made from the placed layouts.
FLAT_GOOD_DIR = $(FLAT_DIR)/placed
flat-timing-selftest:
	$(MAKE) -f scripts/flat.mk FLAT_DATA=placed flat-parasitics
	@bad=$(FLAT_DIR)/selftest; rm -rf $$bad; mkdir -p $$bad; \
	sed 's/^module lmu_slice\b/module lmu_slice_renamed/' $(FLAT_GOOD_DIR)/lmu_slice.v > $$bad/renamed_slice.v; \
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 20 PF/' $(FLAT_GOOD_DIR)/lmu_top.spef > $$bad/heavy_top.spef; \
	awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' $(FLAT_GOOD_DIR)/lmu_slice.spef > $$bad/partial_slice.spef; \
	echo "# Constraints without clocks" > $$bad/unclocked.sdc; \
	status=0; \
	for case in missing unlinked wrong_block partial unclocked slack; do \
	  slice_netlist=$(FLAT_GOOD_DIR)/lmu_slice.v; slice_spef=$(FLAT_GOOD_DIR)/lmu_slice.spef; \
	  top_spef=$(FLAT_GOOD_DIR)/lmu_top.spef; sdc=constraints/lmu_top.func.sdc; \
	  case $$case in \
	    missing) top_spef=$$bad/absent.spef; expected="missing input" ;; \
	    unlinked) slice_netlist=$$bad/renamed_slice.v; expected="unlinked" ;; \
	    wrong_block) slice_spef=$(FLAT_GOOD_DIR)/lmu_top.spef; expected="does not fit" ;; \
	    partial) slice_spef=$$bad/partial_slice.spef; expected="not annotated" ;; \
	    unclocked) sdc=$$bad/unclocked.sdc; expected="nothing timed" ;; \
	    slack) top_spef=$$bad/heavy_top.spef; expected="negative slack" ;; \
	  esac; \
	  echo "flat-timing-selftest: case $$case, expecting a failure on $$expected"; \
	  mkdir -p $$bad/$$case; \
	  $(flat_env) FLAT_MODE=func FLAT_CORNER=SS FLAT_DATA=placed FLAT_CLOCKS=ideal FLAT_OUT=$$bad/$$case \
	    FLAT_SLICE_NETLIST=$$slice_netlist FLAT_TOP_NETLIST=$(FLAT_GOOD_DIR)/lmu_top.v \
	    FLAT_SLICE_SPEF=$$slice_spef FLAT_TOP_SPEF=$$top_spef FLAT_SDC=$$sdc \
	    $(FLAT_STA) scripts/flat_timing.tcl > $$bad/$$case.log 2>&1; result=$$?; \
	  grep -m1 "^flat: FAIL" $$bad/$$case.log; \
	  if [ $$result -eq 0 ]; then \
	    echo "flat-timing-selftest: case $$case passed a bad input"; status=1; \
	  elif ! grep -q "^flat: FAIL .*$$expected" $$bad/$$case.log; then \
	    echo "flat-timing-selftest: case $$case failed for another reason"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat-timing-selftest: every bad input failed as it must"; fi; \
	exit $$status
