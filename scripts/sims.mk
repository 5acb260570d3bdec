# Power-cycle and scan shift simulations

include tools/sims_sim.mk

SIMS_DIR = build/sims
PYTHON ?= python3
SIMS_PERIOD_NS ?= 0.943

.PHONY: power-cycle power-cycle-netlist power-cycle-selftest power-cycle-netlist-selftest

# Kit cell models of every flavour, renamed from the kit's RVT models at run time
SIMS_KIT_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMS_KIT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
  $(SIMS_KIT_DIR)/asap7sc7p5t_$(group).v) $(SIMS_KIT_DIR)/empty.v

$(SIMS_DIR)/models/asap7_cells.v: $(SIMS_KIT_MODELS)
	mkdir -p $(SIMS_DIR)/models
	{ cat $(SIMS_KIT_MODELS); \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $(SIMS_KIT_MODELS); \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' $(SIMS_KIT_MODELS); } > $@

# Netlists: the routed ones when they exist, else the synthesized ones
SIMS_TOP_NETLIST ?= $(firstword $(wildcard build/flow_top/final.v) build/synth/lmu_top/synth.v)
SIMS_SLICE_NETLIST ?= $(firstword $(wildcard build/flow_slice/final.v) build/synth/lmu_slice/synth.v)

# Power cycle: the bench's power_cycle run inside a wrapper that forces the slice outputs
POWER_CYCLE_SEED ?= 1
POWER_CYCLE_RUN = +test=power_cycle +seed=$(POWER_CYCLE_SEED) +period_ns=$(SIMS_PERIOD_NS)
POWER_CYCLE_RTL = $(shell cat tb/files.f) tests/power_cycle_top.sv
SIMS_PACKAGE ?= rtl/lmu_pkg.sv
POWER_CYCLE_SLICE_CORE = $(POWER_CYCLE_SHELL_DIR)/lmu_slice_core.v
POWER_CYCLE_SLICE_SHELL = $(POWER_CYCLE_SHELL_DIR)/lmu_slice.v
POWER_CYCLE_NETLIST = $(SIMS_PACKAGE) $(SIMS_TOP_NETLIST) $(POWER_CYCLE_SLICE_CORE) $(POWER_CYCLE_SLICE_SHELL) \
  $(SIMS_DIR)/models/asap7_cells.v tb/models/fakeram7_128x64.sv tb/lmu_ref_pkg.sv tb/lmu_tb.sv tests/power_cycle_top.sv

# Run the wrapper into LOG and pass only on both verdicts: $(call power_cycle,LOG,FILES,ARGUMENTS)
define power_cycle
	@mkdir -p $(dir $(1))
	@echo "power-cycle: running $(1)"
	@start=$$(date +%s); status=0; \
	$(call sims_sim,power_cycle_top,$(2),$(3) $(POWER_CYCLE_RUN)) > $(1) 2>&1 || status=$$?; \
	grep -E '^(power_cycle:|ERROR|BENCH|POWER CYCLE)' $(1) | tail -n 24; \
	echo "power-cycle: exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1) && grep -qx 'POWER CYCLE PASS' $(1)
endef

power-cycle:
	$(call power_cycle,$(SIMS_DIR)/power_cycle/rtl.log,$(POWER_CYCLE_RTL),)

# List every clamp gate of the top netlist as a check that the wrapper includes.
# The list is made afresh on each run, because the netlist can be given on the command line.
POWER_CYCLE_CLAMPS = $(SIMS_DIR)/power_cycle/clamp_checks.svh
POWER_CYCLE_CLAMP_GATE = \\g_slice\[[0-9]+\]\.u_clamp\.g_bit\[[0-9]+\]\.u_and
POWER_CYCLE_NETLIST_ARGUMENTS = $(call sims_netlist,POWER_CYCLE_NETLIST) $(call sims_incdir,$(SIMS_DIR)/power_cycle)

define power_cycle_clamps
	@mkdir -p $(SIMS_DIR)/power_cycle
	@grep -oE '$(POWER_CYCLE_CLAMP_GATE) ' $(SIMS_TOP_NETLIST) | sort -u | \
	  sed -E 's/^.g_slice.([0-9]+).\.u_clamp\.g_bit.([0-9]+).\.u_and $$/      if (lmu_tb.dut.& .Y !== 0) clamp_open(\1, \2);/' \
	  > $(POWER_CYCLE_CLAMPS)
	@echo "power-cycle: $$(grep -c clamp_open $(POWER_CYCLE_CLAMPS)) clamp gates listed from $(SIMS_TOP_NETLIST)"
	@test -s $(POWER_CYCLE_CLAMPS)
endef

# Rename the slice netlist and wrap it in a shell of the slice's name and ports.
# The shell passes each input but the clock through a net of its own, which keeps
# the wrapper's forces on slice inputs off the top's nets. The clock goes straight
# to the slice to add no delta cycle between the flops of the two levels.
define power_cycle_shell
	@mkdir -p $(POWER_CYCLE_SHELL_DIR)
	@sed -E 's/^module lmu_slice([ (])/module lmu_slice_core\1/' $(SIMS_SLICE_NETLIST) > $(POWER_CYCLE_SLICE_CORE)
	@test "$$(grep -cE '^module lmu_slice_core[ (]' $(POWER_CYCLE_SLICE_CORE))" -eq 1 || \
	  { echo "power-cycle: no single module lmu_slice in $(SIMS_SLICE_NETLIST)"; exit 1; }
	@$(PYTHON) tests/slice_shell.py $(SIMS_SLICE_NETLIST) --core lmu_slice_core --straight clk --out $(POWER_CYCLE_SLICE_SHELL)
endef

# Remove the shell once the runs are judged, because the hand-off keeps this folder
# and lists every file in it
define power_cycle_shell_remove
	@rm -r $(POWER_CYCLE_SHELL_DIR)
endef

power-cycle-netlist: POWER_CYCLE_SHELL_DIR = $(SIMS_DIR)/power_cycle/shell_netlist
power-cycle-netlist: $(SIMS_DIR)/models/asap7_cells.v
	@echo "power-cycle-netlist: top $(SIMS_TOP_NETLIST), slice $(SIMS_SLICE_NETLIST)"
	$(power_cycle_clamps)
	$(power_cycle_shell)
	$(call power_cycle,$(SIMS_DIR)/power_cycle/netlist.log,$(POWER_CYCLE_NETLIST),$(POWER_CYCLE_NETLIST_ARGUMENTS))
	$(power_cycle_shell_remove)

# Run the wrapper with a fault that must fail it and print LINE: $(call power_cycle_fault,LOG,FILES,ARGUMENTS,LINE)
define power_cycle_fault
	@mkdir -p $(dir $(1))
	@echo "power-cycle-selftest: running $(1)"
	@status=0; \
	$(call sims_sim,power_cycle_top,$(2),$(3) $(POWER_CYCLE_RUN)) > $(1) 2>&1 || status=$$?; \
	grep -E '^power_cycle: .*(bypassed|held|marked|unknown|pending|low)|^ERROR|^POWER CYCLE' $(1) | head -n 6; \
	if grep -qx 'POWER CYCLE PASS' $(1) || [ $$status -eq 0 ]; then \
	  echo "power-cycle-selftest: $(1) passed with the fault in place"; exit 1; fi; \
	if ! grep -qE -- '$(4)' $(1); then \
	  echo "power-cycle-selftest: $(1) failed, but without '$(4)'"; exit 1; fi; \
	echo "power-cycle-selftest: $(1) failed as expected (exit $$status)"
endef

# Clamps held open must let unknown slice outputs reach the top's ports, and one
# clamp gate held open must show at its output.
# Slices held out of reset over power-up must keep state that the rail lost.
# In netlist runs, an unknown rst_n forced at the top's net must show at the check of
# that net.
# The invariants of the sequencer's core_active and of the miss register's pending
# halves must fire when their signals are forced.
POWER_CYCLE_OPEN_LINE = ^power_cycle: .* slices off: rsp_valid is unknown
POWER_CYCLE_BIT_LINE = ^power_cycle: .* slice 3: clamp output
POWER_CYCLE_RESET_LINE = ^power_cycle: .* slices on: .* is unknown|^ERROR
POWER_CYCLE_ACTIVE_LINE = ^power_cycle: .* sequencer: command done while core_active is low
POWER_CYCLE_PENDING_LINE = ^power_cycle: .* upper half written back with the lower half still pending
POWER_CYCLE_TOP_RESET_LINE = ^power_cycle: .* slice 0: the rst_n net of the top is unknown

power-cycle-selftest:
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/no_isolation.log,$(POWER_CYCLE_RTL),+no_isolation,$(POWER_CYCLE_OPEN_LINE))
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/open_clamp.log,$(POWER_CYCLE_RTL),+open_clamp,$(POWER_CYCLE_BIT_LINE))
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/no_power_up_reset.log,$(POWER_CYCLE_RTL),+no_power_up_reset,$(POWER_CYCLE_RESET_LINE))
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/no_core_active.log,$(POWER_CYCLE_RTL),+no_core_active,$(POWER_CYCLE_ACTIVE_LINE))
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/both_halves_pending.log,$(POWER_CYCLE_RTL),+both_halves_pending,$(POWER_CYCLE_PENDING_LINE))

power-cycle-netlist-selftest: POWER_CYCLE_SHELL_DIR = $(SIMS_DIR)/power_cycle/shell_selftest
power-cycle-netlist-selftest: $(SIMS_DIR)/models/asap7_cells.v
	@echo "power-cycle-netlist-selftest: top $(SIMS_TOP_NETLIST), slice $(SIMS_SLICE_NETLIST)"
	$(power_cycle_clamps)
	$(power_cycle_shell)
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/netlist_no_isolation.log,$(POWER_CYCLE_NETLIST),$(POWER_CYCLE_NETLIST_ARGUMENTS) +no_isolation,$(POWER_CYCLE_OPEN_LINE))
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/netlist_open_clamp.log,$(POWER_CYCLE_NETLIST),$(POWER_CYCLE_NETLIST_ARGUMENTS) +open_clamp,$(POWER_CYCLE_BIT_LINE))
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/netlist_no_power_up_reset.log,$(POWER_CYCLE_NETLIST),$(POWER_CYCLE_NETLIST_ARGUMENTS) +no_power_up_reset,$(POWER_CYCLE_RESET_LINE))
	$(call power_cycle_fault,$(SIMS_DIR)/power_cycle/netlist_top_reset_forced.log,$(POWER_CYCLE_NETLIST),$(POWER_CYCLE_NETLIST_ARGUMENTS) +top_reset_forced,$(POWER_CYCLE_TOP_RESET_LINE))
	$(power_cycle_shell_remove)

.PHONY: reset-csr-edge

# Register reset at the edge that raises a command request: the bench's reset_csr_edge run inside
# a wrapper that clears the command code at that edge, as flops that part on the reset can
RESET_CSR_EDGE_RUN = +test=reset_csr_edge +seed=1 +period_ns=$(SIMS_PERIOD_NS)
RESET_CSR_EDGE_FILES ?= $(shell cat tb/files.f)
RESET_CSR_EDGE_LOG = $(SIMS_DIR)/reset_csr_edge/rtl.log

reset-csr-edge:
	@mkdir -p $(dir $(RESET_CSR_EDGE_LOG))
	@echo "reset-csr-edge: running $(RESET_CSR_EDGE_LOG)"
	@status=0; \
	$(call sims_sim,reset_csr_edge_top,$(RESET_CSR_EDGE_FILES) tests/reset_csr_edge_top.sv,$(RESET_CSR_EDGE_RUN)) \
	  > $(RESET_CSR_EDGE_LOG) 2>&1 || status=$$?; \
	grep -E '^(reset_csr_edge:|ERROR|BENCH|RESET CSR EDGE)|register reset at edge' $(RESET_CSR_EDGE_LOG); \
	echo "reset-csr-edge: exit $$status"; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(RESET_CSR_EDGE_LOG) && grep -qx 'RESET CSR EDGE PASS' $(RESET_CSR_EDGE_LOG)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-selftest

# Stitched netlists: routed when they exist, else placed. A top without its own chains
# falls back to the synthesized netlist, whose top chains then fail as not run.
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard build/flow_slice/final.v build/flow_slice/placed.v) build/flow_slice/final.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/flow_top/final.v build/flow_top/placed.v) build/synth/lmu_top/synth.v)
SCAN_DIR = $(SIMS_DIR)/scan
SCAN_MODELS = $(SIMS_DIR)/models/asap7_cells.v tb/models/fakeram7_128x64.sv
SCAN_TRACE = $(PYTHON) scripts/scan_shift.py trace

# Shift through the chains listed in DIR/scan_chains.svh: $(call scan_shift,DIR,FILES,ARGUMENTS)
define scan_shift
	@echo "scan-shift: running $(1)/shift.log"
	@start=$$(date +%s); status=0; \
	$(call sims_sim,scan_shift_tb,$(2) tests/scan_shift_tb.sv,$(call sims_incdir,$(1)) $(3)) > $(1)/shift.log 2>&1 || status=$$?; \
	grep -E '^scan_shift: chain .*(checked|not run)|^SCAN SHIFT' $(1)/shift.log; \
	echo "scan-shift: exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(1)/shift.log
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SIMS_DIR)/models/asap7_cells.v
	@mkdir -p $(SCAN_DIR)/lmu_slice
	$(SCAN_TRACE) $(SCAN_SLICE_NETLIST) --flow-log $(dir $(SCAN_SLICE_NETLIST))5_stitch.log --out $(SCAN_DIR)/lmu_slice
	$(call scan_shift,$(SCAN_DIR)/lmu_slice,$(SCAN_SLICE_NETLIST) $(SCAN_MODELS),$(call sims_netlist,))

scan-shift-top: $(SIMS_DIR)/models/asap7_cells.v
	@mkdir -p $(SCAN_DIR)/lmu_top
	$(SCAN_TRACE) $(SCAN_TOP_NETLIST) --block lmu_slice=$(SCAN_SLICE_NETLIST) --partial --out $(SCAN_DIR)/lmu_top
	$(call scan_shift,$(SCAN_DIR)/lmu_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_MODELS),$(call sims_netlist,SCAN_SHIFT_TOP))

# Run a command that must fail and print a given line: $(call sims_expect_failure,NAME,COMMAND,LINE)
define sims_expect_failure
	@echo "scan-shift-selftest: $(1)"
	@status=0; $(2) > $(SCAN_DIR)/selftest/$(1).log 2>&1 || status=$$?; \
	grep -E 'BROKEN|wrong|SCAN SHIFT' $(SCAN_DIR)/selftest/$(1).log | grep -v ' 0 wrong' | head -n 6; \
	if [ $$status -eq 0 ]; then echo "scan-shift-selftest: $(1) passed a bad netlist"; exit 1; fi; \
	if ! grep -qE -- '$(3)' $(SCAN_DIR)/selftest/$(1).log; then \
	  echo "scan-shift-selftest: $(1) failed without '$(3)'"; tail -n 5 $(SCAN_DIR)/selftest/$(1).log; exit 1; fi; \
	echo "scan-shift-selftest: $(1) failed as expected (exit $$status)"
endef

# A slice netlist with chain 1 cut in its middle, and one with scan_out[0] and [1] swapped
SCAN_SELFTEST_SIM = $(call sims_sim,scan_shift_tb,$(1) $(SCAN_MODELS) tests/scan_shift_tb.sv,$(call sims_incdir,$(SCAN_DIR)/lmu_slice) $(call sims_netlist,))

scan-shift-selftest: scan-shift-slice
	@mkdir -p $(SCAN_DIR)/selftest
	$(PYTHON) scripts/scan_shift.py fault $(SCAN_SLICE_NETLIST) --kind cut --chain 1 --out $(SCAN_DIR)/selftest/cut.v
	$(PYTHON) scripts/scan_shift.py fault $(SCAN_SLICE_NETLIST) --kind swap --swap 0 1 --out $(SCAN_DIR)/selftest/swap.v
	$(call sims_expect_failure,trace_cut,$(SCAN_TRACE) $(SCAN_DIR)/selftest/cut.v --out $(SCAN_DIR)/selftest/trace_cut,chain 1: .*BROKEN)
	$(call sims_expect_failure,trace_swap,$(SCAN_TRACE) $(SCAN_DIR)/selftest/swap.v --out $(SCAN_DIR)/selftest/trace_swap,chain 0: .*BROKEN, ends at scan_out\[1\])
	$(call sims_expect_failure,shift_cut,$(call SCAN_SELFTEST_SIM,$(SCAN_DIR)/selftest/cut.v),chain 1: 256 bits checked, [1-9][0-9]* wrong)
	$(call sims_expect_failure,shift_swap,$(call SCAN_SELFTEST_SIM,$(SCAN_DIR)/selftest/swap.v),chain 0: 256 bits checked, [1-9][0-9]* wrong)
	@echo "scan-shift-selftest: every bad netlist failed as expected"
