# lmu_slice floorplan, power grid, scan and placement

ifndef PNR
include tools/pnr.mk
endif

SLICE_FLOW_DIR ?= build/flow_slice
SLICE_NETLIST ?= build/synth/lmu_slice/synth.v
SLICE_SDC ?= constraints/lmu_slice.func.sdc
SLICE_SDC_FILES ?= $(SLICE_SDC) constraints/lmu_slice.ports.sdc
SLICE_SETTINGS := flow/slice/settings.tcl
SLICE_PICTURE ?= doc/images/slice_placed.png
SLICE_PICTURE_WIDTH ?= 560
SLICE_ROUTED_PICTURE ?= doc/images/slice_routed.png
SLICE_STREAM ?= klayout -zz -r

slice_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_NETLIST=$(SLICE_NETLIST) \
  SLICE_SDC=$(SLICE_SDC) SLICE_OUT=$(SLICE_FLOW_DIR) $(if $(PNR_SETTINGS),SLICE_TOOL_SETTINGS=$(PNR_SETTINGS))

# Rewrite a stage's input sums only when the content changed, so that only then the stage reruns
define slice_sums
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow_slice: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Stop when a constraint matches nothing, which the timer only warns of
slice_unmatched = grep -h "STA-[0-9]*\] .*\(not found\|does nothing\)" $(1)

# Run one stage, keep its log, and show its summary lines
define slice_stage
	$(slice_env) $(2) $(PNR) $(1) > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; exit 1)
	@grep -h "^Floorplan:\|^Scan:\|^Clock:\|^Timing:\|^Route:\|^ECO:\|PSM-0040\|^worst slack\|^wns\|^tns\|^Design area\|DPL-0009" $(basename $@).log || true
	@if $(call slice_unmatched,$(basename $@).log); then echo "flow_slice: a constraint matches nothing"; rm -f $@; exit 1; fi
endef

.PHONY: slice-floorplan slice-pdn slice-scan slice-global slice-stitch slice-place slice-picture \
  slice-cts slice-route slice-eco slice-gds slice-final slice-routed-picture slice-abstract slice-ci \
  slice-floorplan-check floorplan-check-selftest slice-flow-selftest slice-signoff slice-signoff-timing \
  slice-route-selftest FORCE

$(SLICE_FLOW_DIR)/1_floorplan.sum: $(SLICE_SETTINGS) flow/slice/floorplan.tcl $(SLICE_NETLIST) FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/1_floorplan.odb: $(SLICE_FLOW_DIR)/1_floorplan.sum
	$(call slice_stage,flow/slice/floorplan.tcl)

$(SLICE_FLOW_DIR)/2_pdn.sum: $(SLICE_SETTINGS) flow/slice/pdn.tcl $(SLICE_FLOW_DIR)/1_floorplan.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/2_pdn.odb: $(SLICE_FLOW_DIR)/2_pdn.sum $(SLICE_FLOW_DIR)/1_floorplan.odb
	$(call slice_stage,flow/slice/pdn.tcl)

$(SLICE_FLOW_DIR)/3_scan.sum: $(SLICE_SETTINGS) flow/slice/scan.tcl $(SLICE_FLOW_DIR)/2_pdn.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/3_scan.odb: $(SLICE_FLOW_DIR)/3_scan.sum $(SLICE_FLOW_DIR)/2_pdn.odb
	$(call slice_stage,flow/slice/scan.tcl,SCAN_STEP=swap)

$(SLICE_FLOW_DIR)/4_global.sum: $(SLICE_SETTINGS) flow/slice/place.tcl $(SLICE_SDC_FILES) $(SLICE_FLOW_DIR)/3_scan.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/4_global.odb: $(SLICE_FLOW_DIR)/4_global.sum $(SLICE_FLOW_DIR)/3_scan.odb
	$(call slice_stage,flow/slice/place.tcl,PLACE_STEP=global)

$(SLICE_FLOW_DIR)/5_stitch.sum: $(SLICE_SETTINGS) flow/slice/scan.tcl $(SLICE_FLOW_DIR)/4_global.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/5_stitch.odb: $(SLICE_FLOW_DIR)/5_stitch.sum $(SLICE_FLOW_DIR)/4_global.odb
	$(call slice_stage,flow/slice/scan.tcl,SCAN_STEP=stitch)

$(SLICE_FLOW_DIR)/placed.sum: $(SLICE_SETTINGS) flow/slice/place.tcl $(SLICE_SDC_FILES) $(SLICE_FLOW_DIR)/5_stitch.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/placed.odb: $(SLICE_FLOW_DIR)/placed.sum $(SLICE_FLOW_DIR)/5_stitch.odb
	$(call slice_stage,flow/slice/place.tcl,PLACE_STEP=detail)

$(SLICE_FLOW_DIR)/placed.png: $(SLICE_FLOW_DIR)/placed.sum flow/slice/picture.tcl $(SLICE_FLOW_DIR)/placed.odb
	$(slice_env) PICTURE_DEF=$(SLICE_FLOW_DIR)/placed.def PICTURE_FILE=$@ PICTURE_WIDTH=$(SLICE_PICTURE_WIDTH) \
	  $(PNR_PICTURE) flow/slice/picture.tcl > $(SLICE_FLOW_DIR)/picture.log 2>&1 || (tail -20 $(SLICE_FLOW_DIR)/picture.log; exit 1)

# Tree, routing and the scripted ECO, each from the saved database of the stage before
SLICE_TIMING = flow/slice/timing.tcl flow/slice/checks.tcl $(SLICE_SDC_FILES) constraints/lmu_slice.shift.sdc

$(SLICE_FLOW_DIR)/6_cts.sum: $(SLICE_SETTINGS) $(PNR_SETTINGS) flow/slice/cts.tcl $(SLICE_TIMING) $(SLICE_FLOW_DIR)/placed.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/6_cts.odb: $(SLICE_FLOW_DIR)/6_cts.sum $(SLICE_FLOW_DIR)/placed.odb
	$(call slice_stage,flow/slice/cts.tcl)

$(SLICE_FLOW_DIR)/7_route.sum: $(SLICE_SETTINGS) flow/slice/route.tcl $(SLICE_TIMING) $(SLICE_FLOW_DIR)/6_cts.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/7_route.odb: $(SLICE_FLOW_DIR)/7_route.sum $(SLICE_FLOW_DIR)/6_cts.odb
	$(call slice_stage,flow/slice/route.tcl)

$(SLICE_FLOW_DIR)/final.sum: $(SLICE_SETTINGS) flow/slice/eco.tcl $(SLICE_TIMING) $(SLICE_FLOW_DIR)/7_route.sum FORCE
	$(slice_sums)
$(SLICE_FLOW_DIR)/final.odb: $(SLICE_FLOW_DIR)/final.sum $(SLICE_FLOW_DIR)/7_route.odb
	$(call slice_stage,flow/slice/eco.tcl)

# Stream the routed slice with the kit's cells and an SRAM layout made from its LEF
$(SLICE_FLOW_DIR)/final.gds: $(SLICE_FLOW_DIR)/final.sum flow/slice/gds.py $(SLICE_FLOW_DIR)/final.odb
	$(slice_env) $(SLICE_STREAM) flow/slice/gds.py > $(SLICE_FLOW_DIR)/gds.log 2>&1 || (tail -20 $(SLICE_FLOW_DIR)/gds.log; exit 1)
	@grep "^GDS:" $(SLICE_FLOW_DIR)/gds.log

# Views for the top, one corner a session, from the final database
$(SLICE_FLOW_DIR)/lmu_slice_%.lib: $(SLICE_FLOW_DIR)/final.sum flow/slice/abstract.tcl $(SLICE_TIMING) $(SLICE_FLOW_DIR)/final.odb
	$(slice_env) SDC_FOR_VIEWS=1 VIEW_CORNER=$* $(PNR) flow/slice/abstract.tcl > $(SLICE_FLOW_DIR)/abstract_$*.log 2>&1 \
	  || (tail -20 $(SLICE_FLOW_DIR)/abstract_$*.log; exit 1)
	@grep "^View:" $(SLICE_FLOW_DIR)/abstract_$*.log
$(SLICE_FLOW_DIR)/lmu_slice.lef: $(SLICE_FLOW_DIR)/lmu_slice_slow.lib

# The top's configuration still reads the typical view by its older name
$(SLICE_FLOW_DIR)/lmu_slice_typ.lib: $(SLICE_FLOW_DIR)/lmu_slice_typical.lib
	cp $< $@

$(SLICE_FLOW_DIR)/routed.png: $(SLICE_FLOW_DIR)/final.sum flow/slice/picture.tcl $(SLICE_FLOW_DIR)/final.odb
	$(slice_env) PICTURE_DEF=$(SLICE_FLOW_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=$(SLICE_PICTURE_WIDTH) \
	  $(PNR_PICTURE) flow/slice/picture.tcl > $(SLICE_FLOW_DIR)/picture_routed.log 2>&1 \
	  || (tail -20 $(SLICE_FLOW_DIR)/picture_routed.log; exit 1)

slice-floorplan: $(SLICE_FLOW_DIR)/1_floorplan.odb
slice-pdn: $(SLICE_FLOW_DIR)/2_pdn.odb
slice-scan: $(SLICE_FLOW_DIR)/3_scan.odb
slice-global: $(SLICE_FLOW_DIR)/4_global.odb
slice-stitch: $(SLICE_FLOW_DIR)/5_stitch.odb
slice-place: $(SLICE_FLOW_DIR)/placed.odb
slice-cts: $(SLICE_FLOW_DIR)/6_cts.odb
slice-route: $(SLICE_FLOW_DIR)/7_route.odb
slice-eco: $(SLICE_FLOW_DIR)/final.odb
slice-gds: $(SLICE_FLOW_DIR)/final.gds
slice-ci: slice-place
slice-picture: $(SLICE_FLOW_DIR)/placed.png
	cp $< $(SLICE_PICTURE)
slice-routed-picture: $(SLICE_FLOW_DIR)/routed.png
	cp $< $(SLICE_ROUTED_PICTURE)
slice-abstract: $(SLICE_FLOW_DIR)/lmu_slice.lef $(SLICE_FLOW_DIR)/lmu_slice_slow.lib $(SLICE_FLOW_DIR)/lmu_slice_fast.lib \
  $(SLICE_FLOW_DIR)/lmu_slice_typical.lib $(SLICE_FLOW_DIR)/lmu_slice_typ.lib
slice-final: slice-gds slice-abstract

# Show that the marker count sees a routed cell moved off its wires
slice-route-selftest: $(SLICE_FLOW_DIR)/final.odb
	$(slice_env) $(PNR) flow/slice/route_selftest.tcl > $(SLICE_FLOW_DIR)/route_selftest.log 2>&1 \
	  || (tail -20 $(SLICE_FLOW_DIR)/route_selftest.log; exit 1)
	@grep "^Bad case" $(SLICE_FLOW_DIR)/route_selftest.log

# Sign the slice off, one whole run at a time on the machine
SIGNOFF_LOCK ?= /tmp/lmu_signoff.lock
SLICE_SIGNOFF_DIR ?= build/signoff/lmu_slice

slice-signoff:
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/lmu_slice.toml -j 8 --out $(SLICE_SIGNOFF_DIR) \
	  | tee $(SLICE_FLOW_DIR)/signoff.out

# Time the routed slice alone, between layouts
slice-signoff-timing:
	$(SIGNOFF) run signoff/lmu_slice.toml -j 8 --only slack,electrical,clocks --out $(SLICE_SIGNOFF_DIR)_timing

# Hold the placed slice and its settings to the floorplan and scan targets
slice-floorplan-check: $(SLICE_FLOW_DIR)/placed.odb
	$(slice_env) CHECK_RULES=scripts/floorplan_slice_rules.tcl CHECK_DEF=$(SLICE_FLOW_DIR)/placed.def \
	  $(PNR_OPEN) scripts/check_floorplan.tcl > $(SLICE_FLOW_DIR)/check.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^Floorplan check" $(SLICE_FLOW_DIR)/check.log; exit $$status

# Show that the check fails on a slice with each target broken once
floorplan-check-selftest: $(SLICE_FLOW_DIR)/placed.odb
	$(slice_env) GOOD_DEF=$(SLICE_FLOW_DIR)/placed.def BAD_DEF=$(SLICE_FLOW_DIR)/check_bad.def \
	  $(PNR_OPEN) tests/cases/slice_floorplan_bad.tcl > $(SLICE_FLOW_DIR)/check_bad_edit.log 2>&1 \
	  || (tail -20 $(SLICE_FLOW_DIR)/check_bad_edit.log; exit 1)
	@grep "^Bad case" $(SLICE_FLOW_DIR)/check_bad_edit.log
	@$(slice_env) CHECK_RULES=scripts/floorplan_slice_rules.tcl CHECK_DEF=$(SLICE_FLOW_DIR)/check_bad.def \
	  CHECK_SETTINGS=tests/cases/slice_settings_bad.tcl \
	  $(PNR_OPEN) scripts/check_floorplan.tcl > $(SLICE_FLOW_DIR)/check_bad.log 2>&1; status=$$?; \
	  grep "^FAIL\|^Floorplan check" $(SLICE_FLOW_DIR)/check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan-check-selftest: the check passed a bad slice"; exit 1; fi; \
	  echo "floorplan-check-selftest: the check failed as it must"

# Show that the flow's own checks stop on broken constraints, a cut supply pin and overlapping SRAMs
slice-flow-selftest: $(SLICE_FLOW_DIR)/placed.odb
	@$(slice_env) BAD_SDC=tests/cases/slice_bad.sdc $(PNR) tests/cases/slice_flow_bad.tcl \
	  > $(SLICE_FLOW_DIR)/flow_bad.log 2>&1; status=$$?; \
	  grep "^Bad case" $(SLICE_FLOW_DIR)/flow_bad.log; \
	  if [ $$status -ne 0 ]; then echo "slice-flow-selftest: a check passed a broken database"; exit 1; fi
	@if $(call slice_unmatched,$(SLICE_FLOW_DIR)/flow_bad.log); then \
	  echo "slice-flow-selftest: the unmatched constraint was found as it must"; \
	else echo "slice-flow-selftest: the unmatched constraint went unseen"; exit 1; fi
