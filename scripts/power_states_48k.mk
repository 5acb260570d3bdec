# Power by state of the 48 KB derivative

D48_POWER_DIR = $(D48_DIR)/power_states
D48_POWER_RUN_DIR = $(D48_POWER_DIR)/power
D48_POWER_WRAPPER = $(D48_POWER_DIR)/tb/power_states_top.sv
D48_POWER_TOP_DIR = $(D48_DIR)/flow_top
D48_POWER_SLICE_DIR = $(D48_DIR)/flow_slice
D48_POWER_SLICES = $(shell seq 0 $$(( $(D48_SLICES) - 1 )))

# The released power targets on the derivative's layouts, sign-off runs, copies and folders.
# Sign-off's reports must have read these very DEFs, since the top is laid out again later.
D48_POWER_VARS = POWER_TOP_DIR=$(D48_POWER_TOP_DIR) POWER_SLICE_DIR=$(D48_POWER_SLICE_DIR) \
  POWER_SLICE_VIEWS=$(D48_SLICE_VIEWS) POWER_BUMPS=signoff/lmu_top_48k.bumps.toml \
  POWER_SIGNOFF_RUN=$(D48_SIGNOFF_DIR)/$(D48_TOP_RUN) POWER_SIGNOFF_LAYOUT=$(D48_POWER_TOP_DIR)/final.def \
  IR_SLICE_SIGNOFF_RUN=$(D48_SIGNOFF_DIR)/$(D48_SLICE_RUN) IR_SLICE_LAYOUT=$(D48_POWER_SLICE_DIR)/final.def \
  POWER_DIR=$(D48_POWER_RUN_DIR) POWER_SIM_DIR=$(D48_POWER_DIR)/sims SIMS_DIR=$(D48_SIMS_DIR) \
  POWER_SLICES="$(D48_POWER_SLICES)" POWER_PACKAGE=$(D48_PACKAGE) POWER_BENCH=$(D48_TB_DIR)/lmu_tb.sv \
  POWER_WRAPPER=$(D48_POWER_WRAPPER) POWER_TARGET=power-states-48k POWER_TITLE="Power by state of the 48 KB unit"

.PHONY: power-states-48k power-table-48k ir-estimates-48k power-states-selftest-48k

# Copy the wrapper without the dumps of slices COUNT and above: $(call d48_power_wrapper,COUNT,FILE).
# The released wrapper names the scopes of slices 6 and 7, which the simulator cannot elaborate
# in a unit of six slices.
d48_power_wrapper = mkdir -p $(dir $(2)) && \
  { echo "// Copy of tests/power_states_top.sv for $(1) slices, written by scripts/power_states_48k.mk"; \
    awk -v slices=$(1) '/\\g_slice\[[0-9]+\]\.u_slice/ { slice = $$0; sub(/.*\\g_slice\[/, "", slice); \
      sub(/\].*/, "", slice); if (slice + 0 >= slices) next } { print }' tests/power_states_top.sv; } > $(2).new && \
  dumps=$$(grep -cF 'lmu_tb.dut.\g_slice[' $(2).new || true) && \
  if [ "$$dumps" -ne $(1) ]; then \
    echo "power-states-48k: the wrapper copy dumps $$dumps slices, $(1) expected"; rm -f $(2).new; exit 1; \
  fi && \
  echo "power-states-48k: the wrapper copy dumps slices 0 to $$(( $(1) - 1 ))" && \
  { cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2); }

$(D48_POWER_WRAPPER): tests/power_states_top.sv scripts/power_states_48k.mk
	@$(call d48_power_wrapper,$(D48_SLICES),$@)

# Record the content of every input, and replace the record only when it changes, so that the
# run is redone for a layout or report whose content changed and for no other reason
D48_POWER_INPUTS = $(addprefix $(D48_POWER_TOP_DIR)/final.,odb v spef def) $(addprefix $(D48_POWER_SLICE_DIR)/final.,odb v def) \
  $(D48_POWER_SLICE_DIR)/view_typical.spef $(addprefix $(D48_SLICE_VIEWS)/lmu_slice_,slow.lib typ.lib fast.lib) \
  signoff/lmu_top_48k.bumps.toml $(D48_SIGNOFF_DIR)/$(D48_TOP_RUN)/report.json \
  $(D48_SIGNOFF_DIR)/$(D48_TOP_RUN)/power/instances.tsv \
  $(D48_PACKAGE) $(D48_TB_DIR)/lmu_tb.sv $(D48_POWER_WRAPPER) tb/lmu_ref_pkg.sv tb/models/fakeram7_128x64.sv \
  constraints/lmu_top.func.sdc constraints/lmu_slice.func.sdc tools/pnr_top.mk tools/sims_sim.mk \
  scripts/power_states.mk scripts/power_states_48k.mk scripts/power_states.py scripts/power_state.tcl scripts/power_grid.tcl
D48_IR_INPUTS = $(D48_SIGNOFF_DIR)/$(D48_SLICE_RUN)/report.json $(D48_POWER_SLICE_DIR)/final.def scripts/ir_estimates.py

# Sum FILES into TARGET, replaced only on a change: $(call d48_power_sum,TARGET,FILES)
define d48_power_sum
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).new || { echo "power-states-48k: an input of $(notdir $(1)) is missing"; rm -f $(1).new; exit 1; }
	@cmp -s $(1).new $(1) && rm $(1).new || { mv $(1).new $(1); echo "power-states-48k: $(notdir $(1)) changed"; }
endef

$(D48_POWER_DIR)/inputs.sum: $(D48_RTL_DIR)/files.sum $(D48_TB_DIR)/lmu_tb.sv $(D48_POWER_WRAPPER) FORCE
	$(call d48_power_sum,$@,$(D48_POWER_INPUTS))

$(D48_POWER_DIR)/ir_inputs.sum: FORCE
	$(call d48_power_sum,$@,$(D48_IR_INPUTS))

# Run the released steps on the derivative
$(D48_POWER_RUN_DIR)/power_states.rst: $(D48_POWER_DIR)/inputs.sum
	$(MAKE) -s power-states $(D48_POWER_VARS)

power-states-48k: $(D48_POWER_RUN_DIR)/power_states.rst
	@echo "power-states-48k: $< is up to date with the inputs summed in $(D48_POWER_DIR)/inputs.sum"

power-table-48k: $(D48_POWER_RUN_DIR)/power_states.rst
	cp $< doc/power_states_48k.rst

# Solve the switched rail in the storm and write the estimates
D48_IR_DIR = $(D48_POWER_RUN_DIR)/grid/storm_switched

$(D48_IR_DIR)/estimates.txt: $(D48_POWER_RUN_DIR)/power_states.rst $(D48_POWER_DIR)/ir_inputs.sum
	$(MAKE) -s ir-estimates $(D48_POWER_VARS)

ir-estimates-48k: $(D48_IR_DIR)/estimates.txt
	@echo "ir-estimates-48k: $< is up to date with the inputs summed in $(D48_POWER_DIR)/inputs.sum and ir_inputs.sum"

# Bad inputs of the derivative's own steps: sign-off's top report with another digest of the top's DEF
# must stop both scripts, and a wrapper copy asked for nine slices must stop the copy
D48_POWER_SELFTEST_DIR = $(D48_POWER_DIR)/selftest
D48_POWER_SELFTEST_REPORT = $(D48_POWER_SELFTEST_DIR)/other_layout/report.json
D48_POWER_STALE_LINE = read another $(D48_POWER_TOP_DIR)/final.def than the one now built

# Run COMMAND into NAME.log, which must fail and print LINE: $(call d48_power_expect,NAME,COMMAND,LINE)
define d48_power_expect
	@echo "power-states-selftest-48k: $(1)"
	@status=0; ( $(2) ) > $(D48_POWER_SELFTEST_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E 'FAIL|power-states-48k:' $(D48_POWER_SELFTEST_DIR)/$(1).log | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "power-states-selftest-48k: $(1) passed a bad input"; exit 1; fi; \
	grep -qF -- '$(3)' $(D48_POWER_SELFTEST_DIR)/$(1).log || { echo "power-states-selftest-48k: $(1) failed without '$(3)'"; exit 1; }; \
	echo "power-states-selftest-48k: $(1) failed as expected (exit $$status)"
endef

power-states-selftest-48k:
	@rm -rf $(D48_POWER_SELFTEST_DIR)
	@mkdir -p $(dir $(D48_POWER_SELFTEST_REPORT))
	@sed -E 's#("$(D48_POWER_TOP_DIR)/final\.def": ")[0-9a-f]{64}"#\1another-layout"#' \
	  $(D48_SIGNOFF_DIR)/$(D48_TOP_RUN)/report.json > $(D48_POWER_SELFTEST_REPORT)
	@if cmp -s $(D48_POWER_SELFTEST_REPORT) $(D48_SIGNOFF_DIR)/$(D48_TOP_RUN)/report.json; then \
	  echo "power-states-selftest-48k: the report names no digest of $(D48_POWER_TOP_DIR)/final.def to change"; exit 1; fi
	$(call d48_power_expect,power_states_other_layout,$(PYTHON) scripts/power_states.py --power $(D48_POWER_SELFTEST_DIR) \
	  --sims $(D48_POWER_SELFTEST_DIR) --top-db none --slice-db none --top-spef none --slice-spef none --min-annotated 0.95 \
	  --signoff-report $(D48_POWER_SELFTEST_REPORT) --signoff-layout $(D48_POWER_TOP_DIR)/final.def --slices $(D48_SLICES),$(D48_POWER_STALE_LINE))
	$(call d48_power_expect,ir_estimates_other_layout,$(PYTHON) scripts/ir_estimates.py --top-report $(D48_POWER_SELFTEST_REPORT) \
	  --slice-report $(D48_SIGNOFF_DIR)/$(D48_SLICE_RUN)/report.json --slice-power /dev/null \
	  --top-layout $(D48_POWER_TOP_DIR)/final.def,$(D48_POWER_STALE_LINE))
	$(call d48_power_expect,wrapper_nine_slices,$(call d48_power_wrapper,9,$(D48_POWER_SELFTEST_DIR)/power_states_top.sv),the wrapper copy dumps 8 slices$(d48_comma) 9 expected)
	@echo "power-states-selftest-48k: every bad input failed as expected"
