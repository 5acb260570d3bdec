# The 48 KB derivative's testbench runs and function sign-off

D48_BENCH_DIR = $(D48_DIR)/bench
D48_BENCH_FILES = $(D48_BENCH_DIR)/files.f

# Stop every run after two minutes, since a run that loops in zero simulated time escapes its watchdog
D48_RUN_LIMIT = timeout 120

# The released testbench with the derivative's patches, in its own copy. With six slices the released
# directed run asks for lines of slices 6 and 7 and never ends; the first patch aims that case anew.
D48_TB_DIR = $(D48_DIR)/tb
D48_TB_PATCHES = $(sort $(wildcard derivative/tb/*.patch))

.PHONY: tb-48k
$(D48_TB_DIR)/lmu_tb.sv: tb/lmu_tb.sv $(D48_TB_PATCHES)
	mkdir -p $(D48_TB_DIR)
	cp tb/lmu_tb.sv $@.work
	@for patch_file in $(D48_TB_PATCHES); do \
	  echo "tb-48k: applying $$patch_file"; \
	  patch --quiet --forward --no-backup-if-mismatch $@.work < $$patch_file || exit 1; \
	done
	cmp -s $@.work $@ && rm $@.work || mv $@.work $@

tb-48k: $(D48_TB_DIR)/lmu_tb.sv
rtl-48k: tb-48k

.PHONY: bench-48k bench-verilator-48k bench-store-waves-48k store-waves-selftest-48k signoff-function-48k

# List the released testbench's files with the derivative's RTL in place of the released RTL.
# The list is replaced only when its content changes.
$(D48_BENCH_FILES): $(D48_RTL_DIR)/files.sum $(D48_TB_DIR)/lmu_tb.sv $(BENCH_FILES)
	mkdir -p $(D48_BENCH_DIR)
	sed -e 's#^rtl/#$(D48_RTL_DIR)/#' -e 's#^tb/lmu_tb.sv$$#$(D48_TB_DIR)/lmu_tb.sv#' $(BENCH_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Run the twelve runs in the four-state simulator
bench-48k: BENCH_DIR = $(D48_BENCH_DIR)
bench-48k: $(D48_BENCH_FILES)
	mkdir -p $(D48_BENCH_DIR)/four_state
	$(call bench_runs,four_state,$(D48_RUN_LIMIT) $(call four_state_run,$(D48_BENCH_FILES),,$(BENCH_TOP)))

# Build the testbench in Verilator as the sign-off bench check builds it, again only when a
# source named in the list changed its content
$(D48_BENCH_DIR)/sources.sum: $(D48_BENCH_FILES) FORCE
	xargs md5sum < $(D48_BENCH_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(D48_BENCH_DIR)/verilator/V$(BENCH_TOP): $(D48_BENCH_DIR)/sources.sum
	mkdir -p $(D48_BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(D48_BENCH_DIR)/verilator -f $(D48_BENCH_FILES) > $(D48_BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 20 $(D48_BENCH_DIR)/verilator.log; exit 1; }

bench-verilator-48k: BENCH_DIR = $(D48_BENCH_DIR)
bench-verilator-48k: $(D48_BENCH_DIR)/verilator/V$(BENCH_TOP)
	$(call bench_runs,verilator,$(D48_RUN_LIMIT) $< +verilator+quiet)

.PHONY: FORCE
FORCE:

# Store waves over dirty victims: a bench of its own on the whole unit, run in both simulators
STORE_WAVES_TOP = store_waves_tb
STORE_WAVES_BENCH = tests/store_waves_tb.sv
STORE_WAVES_RUNS = turn storm_turns
STORE_WAVES_DIR = $(D48_DIR)/bench_store_waves
STORE_WAVES_OUT ?= $(STORE_WAVES_DIR)

.PHONY: store-waves-verilator store-waves-four-state

store-waves-verilator: BENCH_DIR = $(STORE_WAVES_OUT)
store-waves-verilator: BENCH_RUNS = $(STORE_WAVES_RUNS)
store-waves-verilator:
	mkdir -p $(STORE_WAVES_OUT)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  --top-module $(STORE_WAVES_TOP) -Mdir $(STORE_WAVES_OUT)/verilator -f $(STORE_WAVES_OUT)/files.f $(STORE_WAVES_BENCH) \
	  > $(STORE_WAVES_OUT)/verilator.log 2>&1 || { tail -n 20 $(STORE_WAVES_OUT)/verilator.log; exit 1; }
	$(call bench_runs,verilator,$(D48_RUN_LIMIT) $(STORE_WAVES_OUT)/verilator/V$(STORE_WAVES_TOP) +verilator+quiet)

store-waves-four-state: BENCH_DIR = $(STORE_WAVES_OUT)
store-waves-four-state: BENCH_RUNS = $(STORE_WAVES_RUNS)
store-waves-four-state:
	mkdir -p $(STORE_WAVES_OUT)/four_state
	$(call bench_runs,four_state,$(D48_RUN_LIMIT) $(call four_state_run,$(STORE_WAVES_OUT)/files.f,$(STORE_WAVES_BENCH),$(STORE_WAVES_TOP)))

# Run it on the derivative's RTL
bench-store-waves-48k: rtl-48k
	mkdir -p $(STORE_WAVES_DIR)
	grep -v '^tb/lmu_tb.sv$$' $(BENCH_FILES) | sed 's#^rtl/#$(D48_RTL_DIR)/#' > $(STORE_WAVES_DIR)/files.f
	$(MAKE) -s -k store-waves-verilator store-waves-four-state STORE_WAVES_OUT=$(STORE_WAVES_DIR)

# Run it on the six-slice RTL without the write-back read-ahead, where it must fail:
# that RTL takes 15 cycles a store wave and stalled the storm
STORE_WAVES_BEFORE_DIR = $(D48_DIR)/bench_store_waves_before
STORE_WAVES_BEFORE_PATCHES = derivative/rtl/0001-six-slices.patch

store-waves-selftest-48k:
	rm -rf $(STORE_WAVES_BEFORE_DIR)
	mkdir -p $(STORE_WAVES_BEFORE_DIR)/rtl
	cp rtl/*.sv $(STORE_WAVES_BEFORE_DIR)/rtl/
	for patch_file in $(STORE_WAVES_BEFORE_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(STORE_WAVES_BEFORE_DIR)/rtl < $$patch_file || exit 1; \
	done
	grep -v '^tb/lmu_tb.sv$$' $(BENCH_FILES) | sed 's#^rtl/#$(STORE_WAVES_BEFORE_DIR)/rtl/#' > $(STORE_WAVES_BEFORE_DIR)/files.f
	@if $(MAKE) -s -k store-waves-verilator store-waves-four-state STORE_WAVES_OUT=$(STORE_WAVES_BEFORE_DIR); then \
	  echo "store-waves-selftest-48k: FAIL, the bench passed on the RTL without the read-ahead"; exit 1; \
	else \
	  echo "store-waves-selftest-48k: PASS, the bench failed on the RTL without the read-ahead"; \
	fi

# Storm at a stride of lines: a bench of its own that reads which slice and set each access reaches.
# It reads the slices' ports inside the unit, which sign-off's bench rules forbid, so sign-off does not run it.
STRIDE_TOP = stride_tb
STRIDE_BENCH = tests/stride_tb.sv
STRIDE_RUNS = stride_storm,stride=128 stride_storm,stride=1
STRIDE_DIR = $(D48_DIR)/bench_stride
STRIDE_OUT ?= $(STRIDE_DIR)

.PHONY: bench-stride-48k stride-four-state-48k stride-verilator-48k stride-selftest-48k

# List the derivative's RTL with the reference model
$(STRIDE_DIR)/files.f: $(D48_RTL_DIR)/files.sum $(BENCH_FILES)
	mkdir -p $(STRIDE_DIR)
	grep -v '^tb/lmu_tb.sv$$' $(BENCH_FILES) | sed 's#^rtl/#$(D48_RTL_DIR)/#' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Rebuild in Verilator only when a source changed its content
$(STRIDE_DIR)/sources.sum: $(STRIDE_DIR)/files.f FORCE
	{ xargs md5sum < $(STRIDE_DIR)/files.f; md5sum $(STRIDE_BENCH); } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STRIDE_DIR)/verilator/V$(STRIDE_TOP): $(STRIDE_DIR)/sources.sum
	mkdir -p $(STRIDE_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  --top-module $(STRIDE_TOP) -Mdir $(STRIDE_DIR)/verilator -f $(STRIDE_DIR)/files.f $(STRIDE_BENCH) \
	  > $(STRIDE_DIR)/verilator.log 2>&1 || { tail -n 20 $(STRIDE_DIR)/verilator.log; exit 1; }

stride-four-state-48k: BENCH_DIR = $(STRIDE_OUT)
stride-four-state-48k: BENCH_RUNS = $(STRIDE_RUNS)
stride-four-state-48k: $(STRIDE_DIR)/files.f
	mkdir -p $(STRIDE_OUT)/four_state
	$(call bench_runs,four_state,$(D48_RUN_LIMIT) $(call four_state_run,$(STRIDE_DIR)/files.f,$(STRIDE_BENCH),$(STRIDE_TOP)))

stride-verilator-48k: BENCH_DIR = $(STRIDE_OUT)
stride-verilator-48k: BENCH_RUNS = $(STRIDE_RUNS)
stride-verilator-48k: $(STRIDE_DIR)/verilator/V$(STRIDE_TOP)
	mkdir -p $(STRIDE_OUT)/verilator
	$(call bench_runs,verilator,$(D48_RUN_LIMIT) $< +verilator+quiet)

# Run the stride of 2^7 lines and the baseline of one line in both simulators
bench-stride-48k:
	$(MAKE) -s -k stride-four-state-48k stride-verilator-48k

# Run the bench on two bad inputs, where it must fail with the message given after the bar:
# the map of eight slices as its expectation, and an L2 that gives no credit, so that nothing drains
STRIDE_SELFTEST_DIR = $(STRIDE_DIR)/selftest
STRIDE_BAD_RUNS = "stride_storm,stride=128,expect_slices=8|accesses, the map gives" \
  "stride_storm,stride=128,l2_credits=0|traffic did not drain"

stride-selftest-48k: $(STRIDE_DIR)/files.f
	@failed=0; \
	for bad_run in $(STRIDE_BAD_RUNS); do \
	  run=$${bad_run%%|*}; \
	  message=$${bad_run#*|}; \
	  log=$(STRIDE_SELFTEST_DIR)/four_state/$$(echo $$run | tr ',=' '__').log; \
	  if $(MAKE) -s stride-four-state-48k STRIDE_RUNS=$$run STRIDE_OUT=$(STRIDE_SELFTEST_DIR); then \
	    echo "stride-selftest-48k: $$run passed, where it must fail"; \
	    failed=1; \
	  elif ! grep -q "$$message" $$log; then \
	    echo "stride-selftest-48k: $$run failed without the line '$$message'"; \
	    failed=1; \
	  else \
	    echo "stride-selftest-48k: $$run failed as it must: $$(grep -m 1 "$$message" $$log)"; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "stride-selftest-48k: PASS"; else echo "stride-selftest-48k: FAIL"; exit 1; fi

# Run the function group of both derivative levels, each into its own folder
signoff-function-48k: rtl-48k
	@failed=""; \
	for level in slice top; do \
	  $(SIGNOFF) run signoff/lmu_$${level}_48k.toml -j 4 --only lock,design,bench,mutants,coverage \
	    --out $(D48_DIR)/function_$$level || failed="$$failed lmu_$${level}_48k"; \
	done; \
	echo "signoff-function-48k: failed:$${failed:- none}"; \
	test -z "$$failed"
