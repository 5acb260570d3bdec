# Power-cycle and scan shift simulations

include tools/sims_sim.mk

SIMS_DIR = build/sims
SIMS_PERIOD_NS ?= 0.943

.PHONY: power-cycle power-cycle-netlist power-cycle-selftest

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
POWER_CYCLE_RUN = +test=power_cycle +period_ns=$(SIMS_PERIOD_NS)
POWER_CYCLE_RTL = $(shell cat tb/files.f) tests/power_cycle_top.sv
POWER_CYCLE_NETLIST = rtl/lmu_pkg.sv $(SIMS_TOP_NETLIST) $(SIMS_SLICE_NETLIST) $(SIMS_DIR)/models/asap7_cells.v \
  tb/models/fakeram7_128x64.sv tb/lmu_ref_pkg.sv tb/lmu_tb.sv tests/power_cycle_top.sv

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

power-cycle-netlist: $(SIMS_DIR)/models/asap7_cells.v
	@echo "power-cycle-netlist: top $(SIMS_TOP_NETLIST), slice $(SIMS_SLICE_NETLIST)"
	$(call power_cycle,$(SIMS_DIR)/power_cycle/netlist.log,$(POWER_CYCLE_NETLIST),$(call sims_netlist,POWER_CYCLE_NETLIST))

# The same run with the clamps held open must show unknown top outputs
power-cycle-selftest:
	@mkdir -p $(SIMS_DIR)/power_cycle
	@status=0; \
	$(call sims_sim,power_cycle_top,$(POWER_CYCLE_RTL),+no_isolation $(POWER_CYCLE_RUN)) \
	  > $(SIMS_DIR)/power_cycle/no_isolation.log 2>&1 || status=$$?; \
	grep -E '^power_cycle: .*(bypassed|unknown)|^POWER CYCLE' $(SIMS_DIR)/power_cycle/no_isolation.log | head -n 6; \
	if grep -qx 'POWER CYCLE PASS' $(SIMS_DIR)/power_cycle/no_isolation.log; then \
	  echo "power-cycle-selftest: the run without isolation passed"; exit 1; fi; \
	if ! grep -q '^power_cycle: .* slices off: rsp_valid is unknown' $(SIMS_DIR)/power_cycle/no_isolation.log; then \
	  echo "power-cycle-selftest: the run without isolation failed, but not on an unknown rsp_valid"; exit 1; fi; \
	echo "power-cycle-selftest: the run without isolation failed as expected (exit $$status)"
