# Project checks of the 48 KB derivative

D48_CHECKS_DIR = $(D48_DIR)/checks
D48_SIMS_DIR = $(D48_DIR)/sims
D48_FLAT_DIR = $(D48_DIR)/flat

# Sizes that the checks hold the derivative to
D48_SLICES = 6
D48_SLICE_OUTPUTS = 843
D48_SLICE_CHAINS = 4
D48_SCAN_CHAINS = 33
D48_SLICES_PER_ROW = 3

# Static drop of both levels at storm power: 3% at 1.25 times that power
D48_IR_LIMIT = 2.4

# Netlists: the synthesized ones unless a target is given others
D48_TOP_NETLIST ?= $(D48_SYNTH_DIR)/lmu_top/synth.v
D48_SLICE_NETLIST ?= $(D48_SYNTH_DIR)/lmu_slice/synth.v

# Final layouts and their sign-off runs
D48_FINAL_TOP ?= $(D48_DIR)/flow_top/final
D48_FINAL_SLICE ?= $(D48_DIR)/flow_slice/final
D48_SIGNOFF_DIR ?= build/signoff
D48_TOP_RUN ?= lmu_top_48k
D48_SLICE_RUN ?= lmu_slice_48k
D48_SLICE_VIEWS ?= $(D48_DIR)/flow_slice

# Sources of the RTL copy
D48_PACKAGE = $(D48_RTL_DIR)/lmu_pkg.sv
D48_SIM_SOURCES = $(patsubst tb/lmu_tb.sv,$(D48_DIR)/tb/lmu_tb.sv,$(patsubst rtl/%,$(D48_RTL_DIR)/%,$(shell cat tb/files.f)))

.PHONY: check-isolation-48k check-isolation-rtl-48k check-vt-unit-48k reset-xcheck-48k reset-xcheck-netlist-48k \
  power-cycle-48k power-cycle-netlist-48k scan-shift-48k scan-shift-slice-48k scan-shift-top-48k \
  slice-floorplan-check-48k top-members-placed-48k top-rules-48k flat-timing-48k ir-sum-48k bist-48k final-checks-48k \
  slice-routed-check-48k check-selftest-48k power-cycle-selftest-48k power-cycle-netlist-selftest-48k \
  scan-shift-selftest-48k scan-shift-slice-selftest-48k scan-shift-top-selftest-48k \
  floorplan-selftest-48k floorplan-slice-selftest-48k floorplan-top-selftest-48k flat-timing-selftest-48k ir-sum-selftest-48k bist-selftest-48k final-checks-48k-selftest

# Isolation audit
D48_CHECKS_VARS = CHECKS_DIR=$(D48_CHECKS_DIR) CHECKS_TOP_RTL="$(D48_TOP_RTL)" CHECKS_PACKAGE=$(D48_PACKAGE)
D48_ISOLATION_FLAGS = --slices $(D48_SLICES) --slice-outputs $(D48_SLICE_OUTPUTS)

check-isolation-48k: rtl-48k
	$(MAKE) -s check-isolation $(D48_CHECKS_VARS) NETLIST=$(D48_TOP_NETLIST) ISOLATION_FLAGS="$(D48_ISOLATION_FLAGS)"

check-isolation-rtl-48k: rtl-48k
	$(MAKE) -s $(D48_CHECKS_DIR)/netlist/lmu_top.v $(D48_CHECKS_VARS)
	$(PYTHON) scripts/check_isolation.py $(D48_CHECKS_DIR)/netlist/lmu_top.v --kit-lef \
	  --slice-interface $(D48_CHECKS_DIR)/netlist/lmu_slice_ports.v $(D48_ISOLATION_FLAGS)

# SLVT share of the top, the slice and the unit of six slices
check-vt-unit-48k:
	$(PYTHON) scripts/check_vt_share.py lmu_top=$(D48_TOP_NETLIST) lmu_slice=$(D48_SLICE_NETLIST):$(D48_SLICES)

# Four-state reset check on the RTL copy and on netlists
reset-xcheck-48k: rtl-48k
	$(MAKE) -s reset-xcheck $(D48_CHECKS_VARS)

reset-xcheck-netlist-48k: rtl-48k
	$(MAKE) -s reset-xcheck-netlist $(D48_CHECKS_VARS) XCHECK_TOP_NETLIST=$(D48_TOP_NETLIST) \
	  XCHECK_SLICE_DESIGN=$(D48_SLICE_NETLIST)

# Power cycle on the RTL copy and on netlists, the latter with every clamp gate listed
D48_SIMS_VARS = SIMS_DIR=$(D48_SIMS_DIR) SIMS_PACKAGE=$(D48_PACKAGE) POWER_CYCLE_RTL="$(D48_SIM_SOURCES) tests/power_cycle_top.sv"
D48_CLAMP_GATES = $(shell expr $(D48_SLICES) \* $(D48_SLICE_OUTPUTS))

power-cycle-48k: rtl-48k
	$(MAKE) -s power-cycle $(D48_SIMS_VARS)

power-cycle-netlist-48k: rtl-48k
	$(MAKE) -s power-cycle-netlist $(D48_SIMS_VARS) SIMS_TOP_NETLIST=$(D48_TOP_NETLIST) SIMS_SLICE_NETLIST=$(D48_SLICE_NETLIST)
	@gates=$$(grep -c clamp_open $(D48_SIMS_DIR)/power_cycle/clamp_checks.svh); \
	if [ "$$gates" -ne $(D48_CLAMP_GATES) ]; then \
	  echo "power-cycle-netlist-48k: $$gates clamp gates checked, $(D48_CLAMP_GATES) expected"; exit 1; fi; \
	echo "power-cycle-netlist-48k: all $(D48_CLAMP_GATES) clamp gates checked"

# Scan shift through every chain of the stitched netlists: routed when they exist, else placed
D48_SCAN_SLICE_NETLIST ?= $(firstword $(wildcard $(D48_DIR)/flow_slice/final.v $(D48_DIR)/flow_slice/placed.v) \
  $(D48_DIR)/flow_slice/final.v)
D48_SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(D48_DIR)/flow_top/final.v $(D48_DIR)/flow_top/placed.v) \
  $(D48_DIR)/flow_top/final.v)
D48_SCAN_VARS = SIMS_DIR=$(D48_SIMS_DIR) SCAN_SLICE_NETLIST=$(D48_SCAN_SLICE_NETLIST) SCAN_TOP_NETLIST=$(D48_SCAN_TOP_NETLIST)
D48_SCAN_TOP_LAYOUT = --chains $(D48_SCAN_CHAINS) --block-chains $(shell expr $(D48_SLICES) \* $(D48_SLICE_CHAINS)) \
  --clock 24-31=clk --clock 32=clk_csr
D48_SCAN_SLICE_LAYOUT = --chains $(D48_SLICE_CHAINS) --clock 0-3=clk

scan-shift-48k: scan-shift-slice-48k scan-shift-top-48k

scan-shift-slice-48k:
	$(MAKE) -s scan-shift-slice $(D48_SCAN_VARS) SCAN_TRACE="$(SCAN_TRACE) $(D48_SCAN_SLICE_LAYOUT)"

scan-shift-top-48k:
	$(MAKE) -s scan-shift-top $(D48_SCAN_VARS) SCAN_TRACE="$(SCAN_TRACE) $(D48_SCAN_TOP_LAYOUT)"

# Floorplan rules: the slice's on its placed layout as for the released slice, and the targets that
# hold after routing on its final layout; the top's on its final layout, routed wires included
D48_FLOORPLAN_DIR = $(D48_CHECKS_DIR)/floorplan
D48_SLICE_RULES_DEF ?= $(D48_DIR)/flow_slice/placed.def
D48_SLICE_ROUTED_DEF ?= $(D48_FINAL_SLICE).def
D48_TOP_RULES_DEF ?= $(D48_FINAL_TOP).def
d48_slice_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_NETLIST=$(D48_SLICE_NETLIST) \
  SLICE_SDC=constraints/lmu_slice.func.sdc SLICE_OUT=$(D48_DIR)/flow_slice
d48_top_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_NETLIST=$(abspath $(D48_TOP_NETLIST)) \
  TOP_SDC=$(abspath constraints/lmu_top.func.sdc) SLICE_LEF=$(abspath $(D48_SLICE_VIEWS)/lmu_slice.lef) \
  SLICE_LIB=$(abspath $(D48_SLICE_VIEWS)/lmu_slice_slow.lib) TOP_OUT_DIR=$(abspath $(D48_DIR)/flow_top) \
  TOP_EXTRA_SETTINGS=$(abspath $(D48_TOP_SETTINGS))
d48_top_rules_env = TOP_RULES_SLICES_PER_ROW=$(D48_SLICES_PER_ROW) TOP_RULES_NEIGHBOR=channel TOP_RULES_ROUTED=1 TOP_RULES_MEMBERS=1

# Run the slice rules RULES on DEF into LOG: $(call d48_slice_rules,RULES,DEF,LOG)
define d48_slice_rules
	@mkdir -p $(D48_FLOORPLAN_DIR)
	@$(d48_slice_env) CHECK_RULES=$(1) CHECK_DEF=$(2) $(PNR_OPEN) scripts/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^Floorplan check" $(3) || echo "floorplan: no result in $(3)"; exit $$status
endef

slice-floorplan-check-48k:
	$(call d48_slice_rules,scripts/floorplan_slice_rules.tcl,$(D48_SLICE_RULES_DEF),$(D48_FLOORPLAN_DIR)/slice_placed.log)

slice-routed-check-48k:
	$(call d48_slice_rules,scripts/floorplan_slice_routed_rules.tcl,$(D48_SLICE_ROUTED_DEF),$(D48_FLOORPLAN_DIR)/slice_routed.log)

# Fence and zone members on the placed top, where they first hold their places
D48_TOP_PLACED_DEF ?= $(D48_DIR)/flow_top/placed.def

top-members-placed-48k: SHELL := /bin/bash
top-members-placed-48k:
	@mkdir -p $(D48_FLOORPLAN_DIR)
	$(d48_top_env) TOP_RULES_SLICES_PER_ROW=$(D48_SLICES_PER_ROW) TOP_RULES_NEIGHBOR=channel TOP_RULES_MEMBERS=1 \
	  TOP_RULES_DEF=$(abspath $(D48_TOP_PLACED_DEF)) $(TOP_CHECK) scripts/floorplan_top_rules.tcl \
	  > $(D48_FLOORPLAN_DIR)/top_placed.log 2>&1; status=$$?; \
	  grep "^floorplan_top:" $(D48_FLOORPLAN_DIR)/top_placed.log | grep -v "PASS orientation" || echo "top-members-placed-48k: no result"; \
	  exit $$status

top-rules-48k: SHELL := /bin/bash
top-rules-48k:
	@mkdir -p $(D48_FLOORPLAN_DIR)
	$(d48_top_env) $(d48_top_rules_env) TOP_RULES_DEF=$(abspath $(D48_TOP_RULES_DEF)) $(TOP_CHECK) scripts/floorplan_top_rules.tcl \
	  > $(D48_FLOORPLAN_DIR)/top.log 2>&1; status=$$?; \
	  grep "^floorplan_top:" $(D48_FLOORPLAN_DIR)/top.log | grep -v "PASS orientation" || echo "top-rules-48k: no result"; \
	  exit $$status

# Flat timing from sign-off's netlists and parasitics of both derivative levels, or with
# D48_FLAT_DATA=routed from the final layouts
D48_FLAT_DATA ?= signoff
D48_FLAT_VARS = FLAT_DIR=$(D48_FLAT_DIR) FLAT_DATA=$(D48_FLAT_DATA) FLAT_SIGNOFF_DIR=$(D48_SIGNOFF_DIR) \
  FLAT_TOP_RUN=$(D48_TOP_RUN) FLAT_SLICE_LEF=$(D48_SLICE_VIEWS)/lmu_slice.lef \
  $(if $(filter signoff,$(D48_FLAT_DATA)), \
    FLAT_SLICE_NETLIST=$(D48_SIGNOFF_DIR)/$(D48_SLICE_RUN)/layout/final.v \
    FLAT_SLICE_SPEF=$(D48_SIGNOFF_DIR)/$(D48_SLICE_RUN)/parasitics/%.spef, \
    FLAT_SLICE_DEF=$(D48_FINAL_SLICE).def FLAT_TOP_DEF=$(D48_FINAL_TOP).def)

flat-timing-48k:
	$(MAKE) -s flat-timing $(D48_FLAT_VARS)

# Static drop of both levels added per rail, from each level's sign-off of these very layouts
D48_IR_SUM = $(PYTHON) scripts/check_ir_sum.py --limit $(D48_IR_LIMIT)

ir-sum-48k:
	@mkdir -p $(D48_CHECKS_DIR)
	$(D48_IR_SUM) --slice $(D48_SIGNOFF_DIR)/$(D48_SLICE_RUN)/report.json --top $(D48_SIGNOFF_DIR)/$(D48_TOP_RUN)/report.json \
	  --slice-layout $(D48_FINAL_SLICE).def --top-layout $(D48_FINAL_TOP).def --out $(D48_CHECKS_DIR)/ir_sum.txt

# Memory BIST on the final netlists, as sign-off's gate-level runs of both levels printed it
bist-48k:
	@mkdir -p $(D48_CHECKS_DIR)
	$(PYTHON) scripts/handoff_summary.py bist \
	  --level $(D48_SLICE_RUN)=$(D48_SIGNOFF_DIR)/$(D48_SLICE_RUN)=$(D48_FINAL_SLICE).def \
	  --level $(D48_TOP_RUN)=$(D48_SIGNOFF_DIR)/$(D48_TOP_RUN)=$(D48_FINAL_TOP).def --out $(D48_CHECKS_DIR)/bist.txt

# Run every derivative check on the final netlists and layouts, and fail at the end if any failed
D48_FINAL_VARS = D48_TOP_NETLIST=$(D48_FINAL_TOP).v D48_SLICE_NETLIST=$(D48_FINAL_SLICE).v \
  D48_SCAN_TOP_NETLIST=$(D48_FINAL_TOP).v D48_SCAN_SLICE_NETLIST=$(D48_FINAL_SLICE).v

final-checks-48k:
	@failed=""; \
	check() { local name=$$1; shift; echo "final-checks-48k: $$name"; "$$@" || failed="$$failed $$name"; }; \
	for file in $(D48_FINAL_TOP).v $(D48_FINAL_SLICE).v $(D48_FINAL_TOP).def $(D48_FINAL_SLICE).def; do \
	  test -s $$file || { echo "final-checks-48k: missing $$file"; failed="$$failed inputs"; }; \
	done; \
	check flat-timing $(MAKE) -s flat-timing-48k $(D48_FINAL_VARS); \
	check isolation $(MAKE) -s check-isolation-48k $(D48_FINAL_VARS); \
	check vt-share $(MAKE) -s check-vt-unit-48k $(D48_FINAL_VARS); \
	check reset-xcheck $(MAKE) -s reset-xcheck-netlist-48k $(D48_FINAL_VARS); \
	check power-cycle $(MAKE) -s power-cycle-netlist-48k $(D48_FINAL_VARS); \
	check scan-shift $(MAKE) -s scan-shift-48k $(D48_FINAL_VARS); \
	check slice-floorplan $(MAKE) -s slice-floorplan-check-48k $(D48_FINAL_VARS); \
	check slice-routed $(MAKE) -s slice-routed-check-48k $(D48_FINAL_VARS); \
	check top-members-placed $(MAKE) -s top-members-placed-48k; \
	check top-rules $(MAKE) -s top-rules-48k $(D48_FINAL_VARS); \
	check ir-sum $(MAKE) -s ir-sum-48k $(D48_FINAL_VARS); \
	check bist $(MAKE) -s bist-48k $(D48_FINAL_VARS); \
	echo "final-checks-48k: failed:$${failed:- none}"; \
	test -z "$$failed"

# Self-tests: each derivative check fails on a bad input with its own message.
# Run a command that must fail and print LINE into NAME.log: $(call d48_expect_failure,NAME,COMMAND,LINE)
D48_SELFTEST_DIR = $(D48_CHECKS_DIR)/selftest
d48_comma := ,

define d48_expect_failure
	@mkdir -p $(D48_SELFTEST_DIR)
	@echo "selftest-48k: $(1)"
	@status=0; $(2) > $(D48_SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "selftest-48k: $(1) passed a bad input"; exit 1; fi; \
	if ! grep -qE -- '$(3)' $(D48_SELFTEST_DIR)/$(1).log; then \
	  echo "selftest-48k: $(1) failed without '$(3)'"; tail -n 5 $(D48_SELFTEST_DIR)/$(1).log; exit 1; fi; \
	grep -m 2 -E -- '$(3)' $(D48_SELFTEST_DIR)/$(1).log; \
	echo "selftest-48k: $(1) failed as expected (exit $$status)"
endef

# Audit, SLVT share and reset check: a buffer before one clamp, a slice interface of the
# eight-slice unit, the eight-slice netlist, too much SLVT, and isolation held open in the RTL.
# The fault script finds the wire declarations by the routed netlist's indent of one space,
# so the copy takes that indent.
check-selftest-48k: rtl-48k
	$(MAKE) -s $(D48_CHECKS_DIR)/netlist/lmu_slice_ports.v $(D48_CHECKS_VARS)
	@mkdir -p $(D48_SELFTEST_DIR)
	sed -E 's/^ +wire / wire /' $(D48_TOP_NETLIST) > $(D48_SELFTEST_DIR)/buffered.v
	$(PYTHON) tests/faults/buffer_before_clamp.py $(D48_SELFTEST_DIR)/buffered.v
	sed -E 's/\[14:0\] (miss|wb)_tag/[12:0] \1_tag/' $(D48_CHECKS_DIR)/netlist/lmu_slice_ports.v > $(D48_SELFTEST_DIR)/ports_13bit_tag.v
	$(call d48_expect_failure,isolation_buffer,$(PYTHON) scripts/check_isolation.py $(D48_SELFTEST_DIR)/buffered.v --kit-lef \
	  --slice-interface $(D48_CHECKS_DIR)/netlist/lmu_slice_ports.v --enable-source '$(ISOLATION_SOURCE)' $(D48_ISOLATION_FLAGS),cells before a clamp 1 \(on 1 nets\))
	$(call d48_expect_failure,isolation_interface,$(PYTHON) scripts/check_isolation.py $(D48_TOP_NETLIST) --kit-lef \
	  --slice-interface $(D48_SELFTEST_DIR)/ports_13bit_tag.v --enable-source '$(ISOLATION_SOURCE)' $(D48_ISOLATION_FLAGS),has 839 output pins$(d48_comma) expected 843)
	$(call d48_expect_failure,isolation_eight_slices,$(PYTHON) scripts/check_isolation.py $(SYNTH_DIR)/lmu_top/synth.v --kit-lef \
	  --slice-interface $(D48_CHECKS_DIR)/netlist/lmu_slice_ports.v --enable-source '$(ISOLATION_SOURCE)' $(D48_ISOLATION_FLAGS),8 instances of lmu_slice$(d48_comma) expected 6)
	$(call d48_expect_failure,vt_share_bad,$(PYTHON) scripts/check_vt_share.py lmu_top=tests/cases/vt_share_bad.v \
	  lmu_slice=$(D48_SLICE_NETLIST):$(D48_SLICES),lmu_top is above the limit)
	$(call d48_expect_failure,reset_xcheck_no_isolation,$(call checks_sim,reset_xcheck_tb,$(D48_TOP_RTL) $(XCHECK_MODELS) tests/reset_xcheck_tb.sv,+no_isolation),rsp_valid is unknown)
	@echo "check-selftest-48k: every bad input failed as expected"

# The released power-cycle faults, on the RTL copy and on the derivative's netlists
power-cycle-selftest-48k: rtl-48k
	$(MAKE) -s power-cycle-selftest $(D48_SIMS_VARS)

power-cycle-netlist-selftest-48k: rtl-48k
	$(MAKE) -s power-cycle-netlist-selftest $(D48_SIMS_VARS) SIMS_TOP_NETLIST=$(D48_TOP_NETLIST) SIMS_SLICE_NETLIST=$(D48_SLICE_NETLIST)

# The released scan faults on the derivative slice, the derivative top with two outputs swapped,
# and the eight-slice top against the derivative's chain layout
scan-shift-selftest-48k: scan-shift-slice-selftest-48k scan-shift-top-selftest-48k

scan-shift-slice-selftest-48k:
	$(MAKE) -s scan-shift-selftest $(D48_SCAN_VARS) SCAN_TRACE="$(SCAN_TRACE) $(D48_SCAN_SLICE_LAYOUT)"

scan-shift-top-selftest-48k:
	@mkdir -p $(D48_SELFTEST_DIR)
	$(PYTHON) scripts/scan_shift.py fault $(D48_SCAN_TOP_NETLIST) --kind swap --swap 24 32 --out $(D48_SELFTEST_DIR)/scan_swap_top.v
	$(call d48_expect_failure,scan_top_swap,$(SCAN_TRACE) $(D48_SELFTEST_DIR)/scan_swap_top.v --block lmu_slice=$(D48_SCAN_SLICE_NETLIST) \
	  $(D48_SCAN_TOP_LAYOUT) --out $(D48_SELFTEST_DIR)/scan_swap_top,chain 24: .*BROKEN$(d48_comma) ends at scan_out\[32\])
	$(call d48_expect_failure,scan_top_eight_slices,$(SCAN_TRACE) $(firstword $(wildcard build/flow_top/final.v) build/flow_top/placed.v) \
	  --block lmu_slice=$(firstword $(wildcard build/flow_slice/final.v) build/flow_slice/placed.v) \
	  $(D48_SCAN_TOP_LAYOUT) --out $(D48_SELFTEST_DIR)/scan_eight_slices,layout: 41 chains$(d48_comma) 33 expected)
	@for line in "chain 24 passes block chain g_slice\[6\]" "chain 32 is clocked from clk, not clk_csr"; do \
	  grep -q "$$line" $(D48_SELFTEST_DIR)/scan_top_eight_slices.log || { echo "scan-shift-top-selftest-48k: no '$$line'"; exit 1; }; \
	done
	@echo "scan-shift-top-selftest-48k: the chain count, the block chains and the clk_csr chain failed on the eight-slice top"

# Floorplan rules: the released bad cases of both levels on the derivative's layouts, and a
# derivative top whose neighbor crossing lies over a column, with a fence lifted and a wire on M8
floorplan-selftest-48k: floorplan-slice-selftest-48k floorplan-top-selftest-48k

floorplan-slice-selftest-48k:
	@mkdir -p $(D48_SELFTEST_DIR)
	$(d48_slice_env) GOOD_DEF=$(D48_SLICE_RULES_DEF) BAD_DEF=$(D48_SELFTEST_DIR)/slice_bad.def \
	  $(PNR_OPEN) tests/cases/slice_floorplan_bad.tcl > $(D48_SELFTEST_DIR)/slice_bad_edit.log 2>&1 \
	  || (tail -20 $(D48_SELFTEST_DIR)/slice_bad_edit.log; exit 1)
	@grep "^Bad case" $(D48_SELFTEST_DIR)/slice_bad_edit.log
	$(call d48_expect_failure,slice_floorplan_bad,$(d48_slice_env) CHECK_RULES=scripts/floorplan_slice_rules.tcl \
	  CHECK_DEF=$(D48_SELFTEST_DIR)/slice_bad.def CHECK_SETTINGS=tests/cases/slice_settings_bad.tcl $(PNR_OPEN) scripts/check_floorplan.tcl,Floorplan check: 7 rules$(d48_comma) 7 failed)

floorplan-top-selftest-48k: SHELL := /bin/bash
floorplan-top-selftest-48k:
	@mkdir -p $(D48_SELFTEST_DIR)
	$(d48_top_env) TOP_RULES_GOOD_DEF=$(abspath $(D48_TOP_RULES_DEF)) TOP_RULES_DEF=$(abspath $(D48_SELFTEST_DIR))/top_bad.def \
	  $(TOP_CHECK) tests/cases/top_floorplan_bad.tcl > $(D48_SELFTEST_DIR)/top_bad_edit.log 2>&1 \
	  || (tail -20 $(D48_SELFTEST_DIR)/top_bad_edit.log; exit 1)
	$(d48_top_env) TOP_RULES_GOOD_DEF=$(abspath $(D48_TOP_RULES_DEF)) TOP_RULES_DEF=$(abspath $(D48_SELFTEST_DIR))/top_48k_bad.def \
	  $(TOP_CHECK) tests/cases/top_48k_floorplan_bad.tcl > $(D48_SELFTEST_DIR)/top_48k_bad_edit.log 2>&1 \
	  || (tail -20 $(D48_SELFTEST_DIR)/top_48k_bad_edit.log; exit 1)
	@grep -h "^bad case" $(D48_SELFTEST_DIR)/top_bad_edit.log $(D48_SELFTEST_DIR)/top_48k_bad_edit.log
	$(call d48_expect_failure,top_floorplan_bad,$(d48_top_env) $(d48_top_rules_env) TOP_RULES_DEF=$(abspath $(D48_SELFTEST_DIR))/top_bad.def \
	  $(TOP_CHECK) scripts/floorplan_top_rules.tcl,FAIL (pin sides|orientation|clamps beside pins))
	@for rule in "pin sides" "orientation" "clamps beside pins"; do \
	  grep -q "FAIL $$rule" $(D48_SELFTEST_DIR)/top_floorplan_bad.log || { echo "floorplan-selftest-48k: $$rule did not fail"; exit 1; }; \
	done
	$(call d48_expect_failure,top_48k_floorplan_bad,$(d48_top_env) $(d48_top_rules_env) TOP_RULES_DEF=$(abspath $(D48_SELFTEST_DIR))/top_48k_bad.def \
	  $(TOP_CHECK) scripts/floorplan_top_rules.tcl,FAIL (neighbor|routed))
	@for rule in "slice rows" "channels" "pin layers" "neighbor bus over a channel" "neighbor fences" \
	  "neighbor stages below the crossing" "routed signal layers" "fence and zone members"; do \
	  grep -q "FAIL $$rule" $(D48_SELFTEST_DIR)/top_48k_floorplan_bad.log || { echo "floorplan-selftest-48k: $$rule did not fail"; exit 1; }; \
	done
	$(call d48_expect_failure,top_48k_settings_bad,$(d48_top_env) TOP_EXTRA_SETTINGS=$(abspath tests/cases/top_48k_settings_bad.tcl) \
	  $(d48_top_rules_env) TOP_RULES_DEF=$(abspath $(D48_TOP_RULES_DEF)) $(TOP_CHECK) scripts/floorplan_top_rules.tcl,FAIL settings)
	@for rule in "signal layers" "channels" "slices per row"; do \
	  grep -q "FAIL settings: $$rule" $(D48_SELFTEST_DIR)/top_48k_settings_bad.log || { echo "floorplan-selftest-48k: settings: $$rule did not fail"; exit 1; }; \
	done
	@echo "floorplan-selftest-48k: every rule broken by the bad cases failed"

# The released flat-timing faults, made from the derivative's placed layouts
flat-timing-selftest-48k:
	$(MAKE) -s flat-timing-selftest FLAT_DIR=$(D48_FLAT_DIR) FLAT_SLICE_LEF=$(D48_SLICE_VIEWS)/lmu_slice.lef \
	  FLAT_SLICE_DEF=$(D48_DIR)/flow_slice/placed.def FLAT_TOP_DEF=$(D48_DIR)/flow_top/placed.def

# IR sum: a rail over the sum, a rail missing, a drop without a figure, a report missing, another layout
ir-sum-selftest-48k:
	$(call d48_expect_failure,ir_sum_over,$(D48_IR_SUM) --slice tests/cases/ir_sum_slice.json --top tests/cases/ir_sum_top_over.json,VSS +0\.4000 +2\.0200 +2\.4200 +2\.40 +FAIL)
	$(call d48_expect_failure,ir_sum_no_vss,$(D48_IR_SUM) --slice tests/cases/ir_sum_slice.json --top tests/cases/ir_sum_top_no_vss.json,no drop/VSS in the ir check)
	$(call d48_expect_failure,ir_sum_unsolved,$(D48_IR_SUM) --slice tests/cases/ir_sum_slice.json --top tests/cases/ir_sum_top_unsolved.json,drop/VSS has no figure)
	$(call d48_expect_failure,ir_sum_no_report,$(D48_IR_SUM) --slice tests/cases/ir_sum_slice.json --top $(D48_SELFTEST_DIR)/absent.json,not read)
	$(call d48_expect_failure,ir_sum_other_layout,$(D48_IR_SUM) --slice tests/cases/ir_sum_slice.json --top tests/cases/ir_sum_top_no_vss.json \
	  --slice-layout tests/cases/view_small.def,names no input tests/cases/view_small.def)

# BIST summary: a sign-off report without gate-level runs
bist-selftest-48k:
	@mkdir -p $(D48_SELFTEST_DIR)/bist_no_gatesim
	cp tests/cases/ir_sum_slice.json $(D48_SELFTEST_DIR)/bist_no_gatesim/report.json
	$(call d48_expect_failure,bist_no_gatesim,$(PYTHON) scripts/handoff_summary.py bist \
	  --level $(D48_SLICE_RUN)=$(D48_SELFTEST_DIR)/bist_no_gatesim=tests/cases/view_small.def \
	  --out $(D48_SELFTEST_DIR)/bist_no_gatesim.txt,no gate-level BIST run on the final netlist)

final-checks-48k-selftest:
	@failed=""; \
	check() { local name=$$1; shift; echo "final-checks-48k-selftest: $$name"; "$$@" || failed="$$failed $$name"; }; \
	check checks $(MAKE) -s check-selftest-48k $(D48_FINAL_VARS); \
	check power-cycle $(MAKE) -s power-cycle-selftest-48k; \
	check power-cycle-netlist $(MAKE) -s power-cycle-netlist-selftest-48k $(D48_FINAL_VARS); \
	check scan-shift $(MAKE) -s scan-shift-selftest-48k $(D48_FINAL_VARS); \
	check floorplan $(MAKE) -s floorplan-selftest-48k $(D48_FINAL_VARS); \
	check flat-timing $(MAKE) -s flat-timing-selftest-48k; \
	check ir-sum $(MAKE) -s ir-sum-selftest-48k; \
	check bist $(MAKE) -s bist-selftest-48k; \
	echo "final-checks-48k-selftest: failed:$${failed:- none}"; \
	test -z "$$failed"
