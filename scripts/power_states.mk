# Power by power state on the routed netlists

# Routed layouts, netlists and parasitics: the power recovery ECO's top, which is handed off (POWER_TOP_DIR=build/flow_top for the routed top before it)
POWER_TOP_DIR ?= build/flow_top_eco
POWER_SLICE_DIR ?= build/flow_slice
POWER_TOP_DB ?= $(POWER_TOP_DIR)/final.odb
POWER_TOP_NETLIST ?= $(POWER_TOP_DIR)/final.v
POWER_TOP_SPEF ?= $(POWER_TOP_DIR)/final.spef
POWER_SLICE_DB ?= $(POWER_SLICE_DIR)/final.odb
POWER_SLICE_NETLIST ?= $(POWER_SLICE_DIR)/final.v
POWER_SLICE_SPEF ?= $(POWER_SLICE_DIR)/view_typical.spef
POWER_SLICE_VIEWS ?= $(POWER_SLICE_DIR)
POWER_BUMPS ?= signoff/lmu_top.bumps.toml
# The top's sign-off run that the storm is compared with
POWER_SIGNOFF_RUN ?= build/signoff/lmu_top_eco
POWER_SIGNOFF_INSTANCES ?= $(POWER_SIGNOFF_RUN)/power/instances.tsv
# The top's DEF that sign-off must have read; left empty, the report is taken as it is
POWER_SIGNOFF_LAYOUT ?=

POWER_DIR ?= build/power_states
POWER_SIM_DIR ?= build/sims/power_states
POWER_MIN_ANNOTATED ?= 0.95
POWER_SEED ?= 1
POWER_STATES = storm idle slices_off neighbor storm_neighbor
POWER_SLICES = 0 1 2 3 4 5 6 7

# Make target and title that the power table names
POWER_TARGET ?= power-states
POWER_TITLE ?= Power by state

POWER_RUN_storm = storm
POWER_RUN_storm_neighbor = storm
POWER_RUN_idle = load_hit
POWER_RUN_neighbor = load_hit
POWER_RUN_slices_off = power_cycle

POWER_TOP_SCOPE = power_states_top/lmu_tb/dut
POWER_SLICE_SCOPES = $(foreach slice,$(POWER_SLICES),slice$(slice)=$(POWER_TOP_SCOPE)/g_slice[$(slice)].u_slice)
POWER_PACKAGE ?= rtl/lmu_pkg.sv
POWER_BENCH ?= tb/lmu_tb.sv
POWER_WRAPPER ?= tests/power_states_top.sv
POWER_SIM_FILES = $(POWER_PACKAGE) $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(SIMS_DIR)/models/asap7_cells.v \
  tb/models/fakeram7_128x64.sv tb/lmu_ref_pkg.sv $(POWER_BENCH) $(POWER_WRAPPER)
POWER_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  POWER_SLICE_VIEWS=$(POWER_SLICE_VIEWS)
POWER_TOP_ENV = $(POWER_ENV) POWER_LEVEL=lmu_top POWER_DB=$(POWER_TOP_DB) POWER_SPEF=$(POWER_TOP_SPEF) \
  POWER_SDC=constraints/lmu_top.func.sdc
POWER_SLICE_ENV = $(POWER_ENV) POWER_LEVEL=lmu_slice POWER_DB=$(POWER_SLICE_DB) POWER_SPEF=$(POWER_SLICE_SPEF) \
  POWER_SDC=constraints/lmu_slice.func.sdc

# Window of a state in ps, from its simulation log: $(call power_window,STATE,FIELD)
power_window = $$(awk '/^POWER WINDOW $(1) /{print $$$(2)}' $(POWER_SIM_DIR)/$(1)/sim.log)

.PHONY: power-states power-states-sims power-states-power power-states-grid power-states-selftest
.PHONY: $(addprefix power-sim-,$(POWER_STATES)) $(addprefix power-top-,$(POWER_STATES))
.PHONY: $(addprefix power-slice-,$(filter-out slices_off,$(POWER_STATES))) $(addprefix power-leakage-,SS TT FF)
.PHONY: power-grid-storm power-grid-storm_neighbor

# Run every step, two jobs side by side, and fail at the end if any step failed
power-states: $(SIMS_DIR)/models/asap7_cells.v
	@echo "power-states: top $(POWER_TOP_DB), slice $(POWER_SLICE_DB)"
	@echo "power-states: parasitics $(POWER_TOP_SPEF) and $(POWER_SLICE_SPEF)"
	@rm -rf $(POWER_DIR) $(POWER_SIM_DIR)
	@mkdir -p $(POWER_DIR) $(POWER_SIM_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) -s -k -j 2 power-states-sims || status=1; \
	echo "power-states: simulations done after $$(( $$(date +%s) - start )) s"; \
	$(MAKE) -s -k -j 2 power-states-power || status=1; \
	echo "power-states: power sessions done after $$(( $$(date +%s) - start )) s"; \
	$(MAKE) -s -k -j 2 power-states-grid || status=1; \
	$(PYTHON) scripts/power_states.py --power $(POWER_DIR) --sims $(POWER_SIM_DIR) \
	  --top-db $(POWER_TOP_DB) --slice-db $(POWER_SLICE_DB) --top-spef $(POWER_TOP_SPEF) --slice-spef $(POWER_SLICE_SPEF) \
	  --min-annotated $(POWER_MIN_ANNOTATED) --signoff-instances $(POWER_SIGNOFF_INSTANCES) \
	  --signoff-report $(POWER_SIGNOFF_RUN)/report.json --slices $(words $(POWER_SLICES)) \
	  --target $(POWER_TARGET) --title "$(POWER_TITLE)" \
	  $(if $(POWER_SIGNOFF_LAYOUT),--signoff-layout $(POWER_SIGNOFF_LAYOUT)) || status=1; \
	echo "power-states: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

power-states-sims: $(addprefix power-sim-,$(POWER_STATES))
power-states-power: $(addprefix power-top-,$(POWER_STATES)) $(addprefix power-slice-,$(filter-out slices_off,$(POWER_STATES))) \
  $(addprefix power-leakage-,SS TT FF)

# Simulate the routed netlists over one state's window
$(addprefix power-sim-,$(POWER_STATES)): power-sim-%:
	@mkdir -p $(POWER_SIM_DIR)/$*
	@echo "power-states: simulating $* on +test=$(POWER_RUN_$*)"
	@start=$$(date +%s); status=0; \
	$(call sims_sim,power_states_top,$(POWER_SIM_FILES),$(call sims_netlist,) \
	  +test=$(POWER_RUN_$*) +seed=$(POWER_SEED) +period_ns=$(SIMS_PERIOD_NS) +power_state=$* \
	  +power_vcd=$(POWER_SIM_DIR)/$*/activity.vcd) > $(POWER_SIM_DIR)/$*/sim.log 2>&1 || status=$$?; \
	grep -E '^(power_states:|ERROR|BENCH|POWER|FIGURE storm)' $(POWER_SIM_DIR)/$*/sim.log | sed 's/^/  $*: /'; \
	echo "power-states: $* simulated, exit $$status after $$(( $$(date +%s) - start )) s, dump $$(du -m $(POWER_SIM_DIR)/$*/activity.vcd 2>/dev/null | cut -f1) MB"; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(POWER_SIM_DIR)/$*/sim.log && grep -qx 'POWER STATES PASS' $(POWER_SIM_DIR)/$*/sim.log

# Power of the top's own cells in one state, at TT
$(addprefix power-top-,$(POWER_STATES)): power-top-%:
	@mkdir -p $(POWER_DIR)/$*/top
	@echo "power-states: top power in $*"
	@$(POWER_TOP_ENV) POWER_CORNER=TT POWER_VCD=$(POWER_SIM_DIR)/$*/activity.vcd POWER_SCOPES=top=$(POWER_TOP_SCOPE) \
	  POWER_BEGIN=$(call power_window,$*,4) POWER_END=$(call power_window,$*,5) POWER_OUT=$(POWER_DIR)/$*/top \
	  $(PNR_TOP) scripts/power_state.tcl > $(POWER_DIR)/$*/top/power.log 2>&1; status=$$?; \
	grep '^power: ' $(POWER_DIR)/$*/top/power.log | sed 's/^/  $* top: /'; \
	[ $$status -eq 0 ] && grep -qx 'power: PASS' $(POWER_DIR)/$*/top/power.log

# Power of each slice in one state from its own scope, at TT
$(addprefix power-slice-,$(filter-out slices_off,$(POWER_STATES))): power-slice-%:
	@mkdir -p $(POWER_DIR)/$*/slice
	@echo "power-states: slice power in $*"
	@$(POWER_SLICE_ENV) POWER_CORNER=TT POWER_VCD=$(POWER_SIM_DIR)/$*/activity.vcd POWER_SCOPES="$(POWER_SLICE_SCOPES)" \
	  POWER_BEGIN=$(call power_window,$*,4) POWER_END=$(call power_window,$*,5) POWER_OUT=$(POWER_DIR)/$*/slice \
	  $(PNR_TOP) scripts/power_state.tcl > $(POWER_DIR)/$*/slice/power.log 2>&1; status=$$?; \
	grep '^power: ' $(POWER_DIR)/$*/slice/power.log | grep -v 'cells by class' | sed 's/^/  $* slices: /'; \
	[ $$status -eq 0 ] && grep -qx 'power: PASS' $(POWER_DIR)/$*/slice/power.log

# Leakage of both levels at each corner, with no activity read
$(addprefix power-leakage-,SS TT FF): power-leakage-%:
	@mkdir -p $(POWER_DIR)/leakage_$*/top $(POWER_DIR)/leakage_$*/slice
	@echo "power-states: leakage at $*"
	@status=0; \
	$(POWER_TOP_ENV) POWER_CORNER=$* POWER_VCD= POWER_SCOPES= POWER_OUT=$(POWER_DIR)/leakage_$*/top \
	  $(PNR_TOP) scripts/power_state.tcl > $(POWER_DIR)/leakage_$*/top/power.log 2>&1 || status=1; \
	$(POWER_SLICE_ENV) POWER_CORNER=$* POWER_VCD= POWER_SCOPES= POWER_OUT=$(POWER_DIR)/leakage_$*/slice \
	  $(PNR_TOP) scripts/power_state.tcl > $(POWER_DIR)/leakage_$*/slice/power.log 2>&1 || status=1; \
	grep -h '^power: .*mW' $(POWER_DIR)/leakage_$*/top/power.log $(POWER_DIR)/leakage_$*/slice/power.log | sed 's/^/  $*: /'; \
	[ $$status -eq 0 ] && grep -qx 'power: PASS' $(POWER_DIR)/leakage_$*/top/power.log && \
	  grep -qx 'power: PASS' $(POWER_DIR)/leakage_$*/slice/power.log

# Static drop of VDD and VSS in the storm, alone to compare with sign-off and with the neighbor stream,
# each slice charged with its own power
POWER_GRID_STATES = storm storm_neighbor

power-states-grid: $(addprefix power-grid-,$(POWER_GRID_STATES))

$(addprefix power-grid-,$(POWER_GRID_STATES)): power-grid-%:
	@mkdir -p $(POWER_DIR)/grid/$*
	@echo "power-states: static drop of VDD and VSS in $*"
	@for slice in $(POWER_SLICES); do \
	  awk -F '\t' -v slice="g_slice[$$slice].u_slice" 'NR > 1 { sum += $$7 } END { if (NR > 1) print slice, sum }' \
	    $(POWER_DIR)/$*/slice/slice$$slice.tsv; \
	done > $(POWER_DIR)/grid/$*/slice_power.txt
	@$(POWER_ENV) POWER_DB=$(POWER_TOP_DB) POWER_SPEF=$(POWER_TOP_SPEF) POWER_SDC=constraints/lmu_top.func.sdc \
	  POWER_VCD=$(POWER_SIM_DIR)/$*/activity.vcd POWER_SCOPE=$(POWER_TOP_SCOPE) \
	  POWER_BEGIN=$(call power_window,$*,4) POWER_END=$(call power_window,$*,5) \
	  POWER_BUMPS=$(POWER_BUMPS) POWER_SLICE_POWER=$(POWER_DIR)/grid/$*/slice_power.txt POWER_OUT=$(POWER_DIR)/grid/$* \
	  $(PNR_TOP) scripts/power_grid.tcl > $(POWER_DIR)/grid/$*/grid.log 2>&1; status=$$?; \
	grep -E '^grid: |^(Net|Total power|Worstcase IR drop|Percentage drop) ' $(POWER_DIR)/grid/$*/grid.log | sed 's/^/  $*: /'; \
	[ $$status -eq 0 ] && grep -qx 'grid: PASS' $(POWER_DIR)/grid/$*/grid.log

# A dump that names only a few of the slice's nets must stop the power script
POWER_SELFTEST_DIR = $(POWER_DIR)_selftest
POWER_SELFTEST_LINE = ^power: FAIL slice0 annotated [0-9.]+% of its pins, under the 95% needed

power-states-selftest:
	@rm -rf $(POWER_SELFTEST_DIR)
	@mkdir -p $(POWER_SELFTEST_DIR)
	@echo "power-states-selftest: slice power from tests/cases/power_thin.vcd"
	@status=0; \
	$(POWER_SLICE_ENV) POWER_CORNER=TT POWER_VCD=tests/cases/power_thin.vcd \
	  POWER_SCOPES=slice0=$(POWER_TOP_SCOPE)/g_slice[0].u_slice POWER_BEGIN=0 POWER_END=9430 \
	  POWER_OUT=$(POWER_SELFTEST_DIR) $(PNR_TOP) scripts/power_state.tcl > $(POWER_SELFTEST_DIR)/power.log 2>&1 || status=$$?; \
	grep '^power: ' $(POWER_SELFTEST_DIR)/power.log | grep -v 'cells by class'; \
	if [ $$status -eq 0 ]; then echo "power-states-selftest: the thin dump passed"; exit 1; fi; \
	if ! grep -qE '$(POWER_SELFTEST_LINE)' $(POWER_SELFTEST_DIR)/power.log; then \
	  echo "power-states-selftest: failed, but without '$(POWER_SELFTEST_LINE)'"; exit 1; fi; \
	echo "power-states-selftest: the thin dump failed as expected (exit $$status)"

# Copy the power table of the released layout into the documents
.PHONY: power-table
power-table: $(POWER_DIR)/power_states.rst
	cp $< doc/power_states.rst

# Drop of the switched rail in the storm, each slice charged with its own measured power, and
# the estimates that compare the storm as measured with sign-off's basis
IR_ESTIMATES_DIR = $(POWER_DIR)/grid/storm_switched
IR_SLICE_SIGNOFF_RUN ?= build/signoff/lmu_slice
IR_SLICE_LAYOUT ?=
IR_LAYOUT_FLAGS = $(if $(POWER_SIGNOFF_LAYOUT),--top-layout $(POWER_SIGNOFF_LAYOUT)) \
  $(if $(IR_SLICE_LAYOUT),--slice-layout $(IR_SLICE_LAYOUT))

.PHONY: power-grid-switched ir-estimates ir-estimates-selftest

power-grid-switched:
	@mkdir -p $(IR_ESTIMATES_DIR) $(IR_ESTIMATES_DIR)_basis
	@test -s $(POWER_DIR)/grid/storm/slice_power.txt || { echo "ir-estimates: no slice powers, run make power-states first"; exit 1; }
	$(PYTHON) scripts/ir_estimates.py --top-report $(POWER_SIGNOFF_RUN)/report.json --slice-report $(IR_SLICE_SIGNOFF_RUN)/report.json \
	  --slice-power $(POWER_DIR)/grid/storm/slice_power.txt --write-basis $(IR_ESTIMATES_DIR)_basis/slice_power.txt $(IR_LAYOUT_FLAGS)
	@status=0; \
	for kind in measured basis; do \
	  out=$(IR_ESTIMATES_DIR)$$( [ $$kind = basis ] && echo _basis); \
	  powers=$$( [ $$kind = basis ] && echo $$out/slice_power.txt || echo $(POWER_DIR)/grid/storm/slice_power.txt); \
	  echo "ir-estimates: static drop of VDD_SW in the storm, slices at $$kind power"; \
	  $(POWER_ENV) POWER_DB=$(POWER_TOP_DB) POWER_SPEF=$(POWER_TOP_SPEF) POWER_SDC=constraints/lmu_top.func.sdc \
	    POWER_VCD=$(POWER_SIM_DIR)/storm/activity.vcd POWER_SCOPE=$(POWER_TOP_SCOPE) \
	    POWER_BEGIN=$(call power_window,storm,4) POWER_END=$(call power_window,storm,5) \
	    POWER_BUMPS=$(POWER_BUMPS) POWER_SLICE_POWER=$$powers POWER_OUT=$$out \
	    POWER_GRID_NETS=VDD_SW $(PNR_TOP) scripts/power_grid.tcl > $$out/grid.log 2>&1 || status=1; \
	  grep -E '^grid: |^Percentage drop ' $$out/grid.log | sed "s/^/  $$kind: /"; \
	  grep -qx 'grid: PASS' $$out/grid.log || status=1; \
	done; \
	exit $$status

ir-estimates: power-grid-switched
	$(PYTHON) scripts/ir_estimates.py --top-report $(POWER_SIGNOFF_RUN)/report.json \
	  --slice-report $(IR_SLICE_SIGNOFF_RUN)/report.json --slice-power $(POWER_DIR)/grid/storm/slice_power.txt \
	  --switched-log $(IR_ESTIMATES_DIR)/grid.log --basis-log $(IR_ESTIMATES_DIR)_basis/grid.log $(IR_LAYOUT_FLAGS) \
	  | tee $(IR_ESTIMATES_DIR)/estimates.txt; \
	  exit $${PIPESTATUS[0]}

# A sign-off report without the switched rail's drop must stop the estimates
ir-estimates-selftest:
	@echo "ir-estimates-selftest: estimates from tests/cases/ir_report_no_switched.json"
	@status=0; \
	$(PYTHON) scripts/ir_estimates.py --top-report tests/cases/ir_report_no_switched.json \
	  --slice-report tests/cases/ir_report_no_switched.json --slice-power $(POWER_DIR)/grid/storm/slice_power.txt \
	  --switched-log /dev/null --basis-log /dev/null > $(IR_ESTIMATES_DIR)_selftest.log 2>&1 || status=$$?; \
	cat $(IR_ESTIMATES_DIR)_selftest.log; \
	if [ $$status -eq 0 ]; then echo "ir-estimates-selftest: the bad report passed"; exit 1; fi; \
	grep -q "has no drop of VDD_SW" $(IR_ESTIMATES_DIR)_selftest.log || { echo "ir-estimates-selftest: failed for another reason"; exit 1; }; \
	echo "ir-estimates-selftest: the bad report failed as expected"
