# Checks of each level's abstract and timing views against its routed layout

VIEW_LEVEL ?= lmu_top
VIEW_LEVELS ?= lmu_slice lmu_top
VIEW_CORNERS = slow typical fast
VIEWCHECK_DIR = build/viewcheck
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_DIR ?= build/flow_top_eco
VIEW_SLICE_DIR ?= build/flow_slice
PYTHON ?= python3

# Files of each level, with CORNER standing for the corner's name
view_kit_corner = $(subst slow,SS,$(subst typical,TT,$(subst fast,FF,$(1))))

view_lef_lmu_slice = $(VIEW_SLICE_DIR)/lmu_slice.lef
view_def_lmu_slice = $(VIEW_SLICE_DIR)/final.def
view_db_lmu_slice = $(VIEW_SLICE_DIR)/final.odb
view_sdc_lmu_slice = constraints/lmu_slice.func.sdc
view_lib_lmu_slice = $(VIEW_SLICE_DIR)/lmu_slice_CORNER.lib
view_spef_lmu_slice = $(VIEW_SLICE_DIR)/view_CORNER.spef
view_extra_lmu_slice = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
view_interfaces_lmu_slice = acc_,rsp_,miss_,wb_,fill_,flush_,bist_,idle,rst_n,scan_
view_move_lmu_slice = acc_data[0]
view_relayer_lmu_slice = acc_credit
view_drop_lmu_slice = rsp_valid

view_lef_lmu_top = $(HANDOFF_DIR)/lef/lmu_top.lef
view_def_lmu_top = $(HANDOFF_TOP_DIR)/final.def
view_db_lmu_top = $(HANDOFF_TOP_DIR)/final.odb
view_sdc_lmu_top = constraints/lmu_top.func.sdc
view_lib_lmu_top = $(HANDOFF_DIR)/lib/lmu_top_CORNER.lib
view_spef_lmu_top = $(HANDOFF_DIR)/spef/lmu_top_CORNER.spef
view_extra_lmu_top = $(VIEW_SLICE_DIR)/lmu_slice_CORNER.lib
# scan_out has no arc in the functional views, since its gate holds it low while scan_en is low
view_interfaces_lmu_top = req_,rsp_,l2_req,l2_fill,l2_credit,nbr_in,nbr_out,csr_,scan_in
view_supply_lmu_top = --supply-layers M8,M9
view_move_lmu_top = req_valid
view_relayer_lmu_top = rsp_valid
view_drop_lmu_top = csr_ack

view_file = $(subst CORNER,$(2),$(view_$(1)_$(VIEW_LEVEL)))
view_dir = $(VIEWCHECK_DIR)/$(VIEW_LEVEL)

.PHONY: check-view-lef check-view-timing check-views check-views-selftest view-checks check-views-small

# Abstract against the routed DEF
check-view-lef:
	$(PYTHON) scripts/check_view_lef.py $(call view_file,lef) $(call view_file,def) --cell $(VIEW_LEVEL) $(view_supply_$(VIEW_LEVEL))

# Port timing of the routed level in one session at one corner: $(call view_timing_run,CORNER,SPEF,CSV)
view_timing_run = VIEW_KIT_CORNER=$(call view_kit_corner,$(1)) VIEW_DB=$(call view_file,db) VIEW_SDC=$(call view_file,sdc) \
  VIEW_SPEF=$(2) VIEW_EXTRA_LIBS="$(call view_file,extra,$(1))" VIEW_OUT=$(3) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FOR_VIEWS=1 $(PNR) scripts/view_timing.tcl

# Time the routed level at one corner, then hold its view to that timing within 5 ps, since
# the view's own table model parts from the timer by up to 4 ps and a wrong corner by far more
VIEW_CORNER ?= slow
check-view-timing:
	@mkdir -p $(view_dir)
	@rm -f $(view_dir)/timing_$(VIEW_CORNER).csv $(view_dir)/compare_$(VIEW_CORNER).csv
	$(call view_timing_run,$(VIEW_CORNER),$(call view_file,spef,$(VIEW_CORNER)),$(view_dir)/timing_$(VIEW_CORNER).csv) \
	  > $(view_dir)/timing_$(VIEW_CORNER).log 2>&1; status=$$?; \
	  grep "^view-timing:" $(view_dir)/timing_$(VIEW_CORNER).log; \
	  if [ $$status -ne 0 ]; then tail -5 $(view_dir)/timing_$(VIEW_CORNER).log; exit 1; fi
	$(PYTHON) scripts/check_view_timing.py $(call view_file,lib,$(VIEW_CORNER)) $(view_dir)/timing_$(VIEW_CORNER).csv \
	  --cell $(VIEW_LEVEL) --interfaces $(view_interfaces_$(VIEW_LEVEL)) --report $(view_dir)/compare_$(VIEW_CORNER).csv

# Both checks of one level at every corner; every check runs, and the target fails at the end if one failed
check-views:
	@failed=""; \
	check() { name=$$1; shift; echo "check-views: $(VIEW_LEVEL) $$name"; "$$@" || failed="$$failed $$name"; }; \
	check abstract $(MAKE) -s check-view-lef VIEW_LEVEL=$(VIEW_LEVEL); \
	for corner in $(VIEW_CORNERS); do \
	  check $$corner $(MAKE) -s check-view-timing VIEW_LEVEL=$(VIEW_LEVEL) VIEW_CORNER=$$corner; \
	done; \
	echo "check-views: $(VIEW_LEVEL) failed:$${failed:- none}"; \
	test -z "$$failed"

# Run a check that must fail with a given message
define view_expect_failure
	@echo "check-views-selftest: $(VIEW_LEVEL) $(1)"
	@status=0; $(2) > $(view_dir)/bad/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-views-selftest: $(1) passed a bad input"; exit 1; fi; \
	if ! grep -qF -- '$(3)' $(view_dir)/bad/$(1).log; then \
	  echo "check-views-selftest: $(1) failed without '$(3)'"; tail -5 $(view_dir)/bad/$(1).log; exit 1; fi; \
	grep -h 'VIOLATION\|FAIL' $(view_dir)/bad/$(1).log | head -3; \
	echo "check-views-selftest: $(1) failed as expected (exit $$status)"
endef

# Show that each check passes the real views and fails on copies broken from them, on a
# view of the wrong corner, and on inputs that it cannot read
view_bad_lef = $(PYTHON) tests/cases/view_bad.py $(1) $(call view_file,lef) '$(2)' $(view_dir)/bad/$(1).lef
view_lef_check = $(PYTHON) scripts/check_view_lef.py $(1) $(call view_file,def) --cell $(VIEW_LEVEL) $(view_supply_$(VIEW_LEVEL))
view_timing_check = $(PYTHON) scripts/check_view_timing.py $(1) $(2) --cell $(VIEW_LEVEL) --interfaces $(view_interfaces_$(VIEW_LEVEL))

check-views-selftest:
	@mkdir -p $(view_dir)/bad
	@$(MAKE) -s check-view-lef VIEW_LEVEL=$(VIEW_LEVEL) | grep "PASS\|FAIL"; test $${PIPESTATUS[0]} -eq 0
	@$(MAKE) -s check-view-timing VIEW_LEVEL=$(VIEW_LEVEL) VIEW_CORNER=fast | grep "PASS\|FAIL"; test $${PIPESTATUS[0]} -eq 0
	@$(call view_bad_lef,moved,$(view_move_$(VIEW_LEVEL)))
	@$(call view_bad_lef,relayered,$(view_relayer_$(VIEW_LEVEL)))
	@$(call view_bad_lef,dropped,$(view_drop_$(VIEW_LEVEL)))
	@$(call view_bad_lef,truncated,$(view_drop_$(VIEW_LEVEL)))
	@$(PYTHON) tests/cases/view_bad.py moved $(call view_file,lef) VSS $(view_dir)/bad/supply.lef
	$(call view_expect_failure,lef_moved,$(call view_lef_check,$(view_dir)/bad/moved.lef),$(view_move_$(VIEW_LEVEL)) on M)
	$(call view_expect_failure,lef_relayered,$(call view_lef_check,$(view_dir)/bad/relayered.lef),$(view_relayer_$(VIEW_LEVEL)) is on)
	$(call view_expect_failure,lef_dropped,$(call view_lef_check,$(view_dir)/bad/dropped.lef),$(view_drop_$(VIEW_LEVEL)) is in the DEF but not in the abstract)
	$(call view_expect_failure,lef_truncated,$(call view_lef_check,$(view_dir)/bad/truncated.lef),not read)
	$(call view_expect_failure,lef_supply_moved,$(call view_lef_check,$(view_dir)/bad/supply.lef),VSS on M)
	$(call view_expect_failure,lef_missing,$(call view_lef_check,$(view_dir)/bad/missing.lef),not read)
	$(call view_expect_failure,timing_missing_spef,$(call view_timing_run,fast,$(view_dir)/bad/missing.spef,$(view_dir)/bad/missing.csv),FAIL missing input)
	@awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' $(call view_file,spef,fast) > $(view_dir)/bad/partial.spef
	$(call view_expect_failure,timing_partial_spef,$(call view_timing_run,fast,$(view_dir)/bad/partial.spef,$(view_dir)/bad/partial.csv),driven nets have no parasitics)
	$(call view_expect_failure,timing_slow_as_fast,$(call view_timing_check,$(call view_file,lib,slow),$(view_dir)/timing_fast.csv),arcs off)
	@$(PYTHON) tests/cases/view_bad.py truncated $(call view_file,lib,fast) '$(view_move_$(VIEW_LEVEL))' $(view_dir)/bad/truncated.lib
	$(call view_expect_failure,timing_truncated,$(call view_timing_check,$(view_dir)/bad/truncated.lib,$(view_dir)/timing_fast.csv),view not read)
	@head -1 $(view_dir)/timing_fast.csv > $(view_dir)/bad/empty.csv
	$(call view_expect_failure,timing_empty,$(call view_timing_check,$(call view_file,lib,fast),$(view_dir)/bad/empty.csv),no port timing)
	@echo "check-views-selftest: $(VIEW_LEVEL): every bad input failed as expected"

# Checks and bad-input cases of every level's views
view-checks:
	@failed=""; \
	for level in $(VIEW_LEVELS); do \
	  $(MAKE) -s check-views VIEW_LEVEL=$$level || failed="$$failed $$level"; \
	  $(MAKE) -s check-views-selftest VIEW_LEVEL=$$level || failed="$$failed $$level-selftest"; \
	done; \
	echo "view-checks: failed:$${failed:- none}"; \
	test -z "$$failed"

# The same bad-input cases on a small block kept with the tests, which needs no layout
SMALL = tests/cases/view_small
comma := ,
check-views-small: VIEW_LEVEL = view_small
check-views-small:
	@mkdir -p $(view_dir)/bad
	$(PYTHON) scripts/check_view_lef.py $(SMALL).lef $(SMALL).def --cell view_small --supply-layers M8,M9
	$(PYTHON) scripts/check_view_timing.py $(SMALL).lib $(SMALL)_slow.csv --cell view_small --interfaces d,q
	@$(PYTHON) tests/cases/view_bad.py moved $(SMALL).lef 'd[0]' $(view_dir)/bad/moved.lef
	@$(PYTHON) tests/cases/view_bad.py relayered $(SMALL).lef q $(view_dir)/bad/relayered.lef
	@$(PYTHON) tests/cases/view_bad.py dropped $(SMALL).lef 'd[1]' $(view_dir)/bad/dropped.lef
	@$(PYTHON) tests/cases/view_bad.py truncated $(SMALL).lef q $(view_dir)/bad/truncated.lef
	@$(PYTHON) tests/cases/view_bad.py moved $(SMALL).lef VDD $(view_dir)/bad/supply.lef
	@$(PYTHON) tests/cases/view_bad.py truncated $(SMALL).lib q $(view_dir)/bad/truncated.lib
	@head -1 $(SMALL)_slow.csv > $(view_dir)/bad/empty.csv
	@awk -F, -v OFS=, 'NR > 1 && $$11 != "" { $$11 = sprintf("%.4f", $$11 * 0.6) } { print }' $(SMALL)_slow.csv > $(view_dir)/bad/fast.csv
	@{ awk -F, '$$6 != "q" || $$9 == "port"' $(SMALL)_slow.csv; echo "ideal,0,0,2,off,q,,,none,,,,q"; } > $(view_dir)/bad/untimed.csv
	@{ cat $(SMALL)_slow.csv; echo ",,,,,z,,,port,input,,,"; } > $(view_dir)/bad/extra_port.csv
	$(call view_expect_failure,lef_moved,$(PYTHON) scripts/check_view_lef.py $(view_dir)/bad/moved.lef $(SMALL).def --cell view_small --supply-layers M8$(comma)M9,d[0] on M)
	$(call view_expect_failure,lef_relayered,$(PYTHON) scripts/check_view_lef.py $(view_dir)/bad/relayered.lef $(SMALL).def --cell view_small --supply-layers M8$(comma)M9,q is on)
	$(call view_expect_failure,lef_dropped,$(PYTHON) scripts/check_view_lef.py $(view_dir)/bad/dropped.lef $(SMALL).def --cell view_small --supply-layers M8$(comma)M9,d[1] is in the DEF but not in the abstract)
	$(call view_expect_failure,lef_truncated,$(PYTHON) scripts/check_view_lef.py $(view_dir)/bad/truncated.lef $(SMALL).def --cell view_small --supply-layers M8$(comma)M9,not read)
	$(call view_expect_failure,lef_supply_moved,$(PYTHON) scripts/check_view_lef.py $(view_dir)/bad/supply.lef $(SMALL).def --cell view_small --supply-layers M8$(comma)M9,VDD on M)
	$(call view_expect_failure,timing_slow_as_fast,$(PYTHON) scripts/check_view_timing.py $(SMALL).lib $(view_dir)/bad/fast.csv --cell view_small,arcs off)
	$(call view_expect_failure,timing_truncated,$(PYTHON) scripts/check_view_timing.py $(view_dir)/bad/truncated.lib $(SMALL)_slow.csv --cell view_small,view not read)
	$(call view_expect_failure,timing_empty,$(PYTHON) scripts/check_view_timing.py $(SMALL).lib $(view_dir)/bad/empty.csv --cell view_small,no port timing)
	$(call view_expect_failure,timing_interface,$(PYTHON) scripts/check_view_timing.py $(SMALL).lib $(SMALL)_slow.csv --cell view_small --interfaces d$(comma)q$(comma)z,no arc of interface z)
	$(call view_expect_failure,timing_untimed,$(PYTHON) scripts/check_view_timing.py $(SMALL).lib $(view_dir)/bad/untimed.csv --cell view_small,q has a view arc)
	$(call view_expect_failure,timing_extra_port,$(PYTHON) scripts/check_view_timing.py $(SMALL).lib $(view_dir)/bad/extra_port.csv --cell view_small,z is a port of the layout but not a pin of the view)
	@echo "check-views-small: every bad input failed as expected"
