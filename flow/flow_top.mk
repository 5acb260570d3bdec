# lmu_top floorplan, power grid and placement

TOP_FLOW_DIR   ?= build/flow_top
TOP_NETLIST    ?= build/synth/lmu_top/synth.v
TOP_SDC        ?= constraints/lmu_top.func.sdc
TOP_SDC_FILES  := $(TOP_SDC) constraints/lmu_top.ports.sdc
SLICE_LEF      ?= build/flow_slice/lmu_slice.lef
SLICE_LIB      ?= build/flow_slice/lmu_slice_slow.lib
SLICE_VIEW_DIR  = $(dir $(SLICE_LIB))
SLICE_GDS      ?= build/flow_slice/final.gds
TOP_STREAM     ?= klayout -zz -r
TOP_PICTURE    ?= QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
TOP_CHECK      ?= openroad -no_splash -exit
TOP_SCRIPTS    := flow/top/settings.tcl

top_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_SDC=$(abspath $(TOP_SDC)) SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) \
  TOP_OUT_DIR=$(abspath $(TOP_FLOW_DIR)) TOP_CTS_LIMITS="$(TOP_CTS_LIMITS)"

# A stage reruns only when the content of its inputs changes. The slice views are
# read as they stand, so that the top never starts a build of the slice.
# A stamp that lists every current input with its sum is kept even if it lists more,
# because a stage that stops reading a file needs no new run.
define top_stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) $(TOP_VIEWS) > $@.new
	@if [ -f $@ ] && ! grep -vxF -f $@ $@.new > /dev/null; then rm $@.new; \
	else mv $@.new $@; echo "flow_top: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-gds top-routed-picture top-picture top-rules top-rules-bad FORCE

$(TOP_FLOW_DIR)/floorplan.sum: private TOP_VIEWS = $(SLICE_LEF) $(SLICE_LIB)
$(TOP_FLOW_DIR)/floorplan.sum: $(TOP_SCRIPTS) flow/top/floorplan.tcl $(TOP_NETLIST) $(TOP_SDC_FILES) FORCE
	$(top_stamp)

$(TOP_FLOW_DIR)/floorplan.odb: $(TOP_FLOW_DIR)/floorplan.sum
	$(top_env) $(PNR_TOP) flow/top/floorplan.tcl > $(TOP_FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(TOP_FLOW_DIR)/floorplan.log; exit 1)
	@grep "^floorplan:" $(TOP_FLOW_DIR)/floorplan.log

$(TOP_FLOW_DIR)/pdn.sum: $(TOP_FLOW_DIR)/floorplan.sum $(TOP_SCRIPTS) flow/top/pdn.tcl flow/top/bumps.tcl FORCE
	$(top_stamp)

$(TOP_FLOW_DIR)/pdn.odb: $(TOP_FLOW_DIR)/pdn.sum | $(TOP_FLOW_DIR)/floorplan.odb
	$(top_env) $(PNR_TOP) flow/top/pdn.tcl > $(TOP_FLOW_DIR)/pdn.log 2>&1 || (tail -20 $(TOP_FLOW_DIR)/pdn.log; exit 1)
	$(top_env) $(PNR_TOP) flow/top/bumps.tcl > $(TOP_FLOW_DIR)/bumps.log 2>&1 || (tail -20 $(TOP_FLOW_DIR)/bumps.log; exit 1)
	@grep -h "^pdn:\|^bumps:\|PSM-0040\|PSM-00[0-9][0-9]" $(TOP_FLOW_DIR)/pdn.log $(TOP_FLOW_DIR)/bumps.log

# Run one stage of the top and show its summary lines
define top_stage
	$(top_env) $(2) $(PNR_TOP) $(1) > $(basename $@).log 2>&1 || (tail -30 $(basename $@).log; exit 1)
	@grep -h "^[a-z]*: \|^worst slack\|^wns\|^tns\|^Design area" $(basename $@).log || true
endef

$(TOP_FLOW_DIR)/scan.sum: $(TOP_FLOW_DIR)/pdn.sum $(TOP_SCRIPTS) flow/top/scan.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/scan.odb: $(TOP_FLOW_DIR)/scan.sum | $(TOP_FLOW_DIR)/pdn.odb
	$(call top_stage,flow/top/scan.tcl,SCAN_STEP=swap)

$(TOP_FLOW_DIR)/global.sum: $(TOP_FLOW_DIR)/scan.sum $(TOP_SCRIPTS) flow/top/place.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/global.odb: $(TOP_FLOW_DIR)/global.sum | $(TOP_FLOW_DIR)/scan.odb
	$(call top_stage,flow/top/place.tcl,PLACE_STEP=global)

$(TOP_FLOW_DIR)/stitch.sum: $(TOP_FLOW_DIR)/global.sum $(TOP_SCRIPTS) flow/top/scan.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/stitch.odb: $(TOP_FLOW_DIR)/stitch.sum | $(TOP_FLOW_DIR)/global.odb
	$(call top_stage,flow/top/scan.tcl,SCAN_STEP=stitch)

$(TOP_FLOW_DIR)/place.sum: $(TOP_FLOW_DIR)/stitch.sum $(TOP_SCRIPTS) flow/top/place.tcl flow/top/isolation.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/placed.odb: $(TOP_FLOW_DIR)/place.sum | $(TOP_FLOW_DIR)/stitch.odb
	$(call top_stage,flow/top/place.tcl,PLACE_STEP=detail)

$(TOP_FLOW_DIR)/cts.sum: private TOP_VIEWS = $(SLICE_VIEW_DIR)lmu_slice_fast.lib
$(TOP_FLOW_DIR)/cts.sum: $(TOP_FLOW_DIR)/place.sum $(TOP_SCRIPTS) flow/top/timing.tcl flow/top/cts.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/cts.odb: $(TOP_FLOW_DIR)/cts.sum | $(TOP_FLOW_DIR)/placed.odb
	$(call top_stage,flow/top/cts.tcl)

$(TOP_FLOW_DIR)/grt.sum: $(TOP_FLOW_DIR)/cts.sum $(TOP_SCRIPTS) flow/top/timing.tcl flow/top/route.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/grt.odb: $(TOP_FLOW_DIR)/grt.sum | $(TOP_FLOW_DIR)/cts.odb
	$(call top_stage,flow/top/route.tcl,ROUTE_STEP=global)

$(TOP_FLOW_DIR)/route.sum: $(TOP_FLOW_DIR)/grt.sum $(TOP_SCRIPTS) flow/top/timing.tcl flow/top/route.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/routed.odb: $(TOP_FLOW_DIR)/route.sum | $(TOP_FLOW_DIR)/grt.odb
	$(call top_stage,flow/top/route.tcl,ROUTE_STEP=detail)

$(TOP_FLOW_DIR)/final.sum: $(TOP_FLOW_DIR)/route.sum $(TOP_SCRIPTS) flow/top/timing.tcl flow/top/eco.tcl FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/final.odb: $(TOP_FLOW_DIR)/final.sum | $(TOP_FLOW_DIR)/routed.odb
	$(call top_stage,flow/top/eco.tcl)

# Merge the kit's cells and the slice's own GDS into the routed top
$(TOP_FLOW_DIR)/gds.sum: private TOP_VIEWS = $(SLICE_GDS) $(SLICE_LEF)
$(TOP_FLOW_DIR)/gds.sum: $(TOP_FLOW_DIR)/final.sum flow/top/gds.py FORCE
	$(top_stamp)
$(TOP_FLOW_DIR)/final.gds: $(TOP_FLOW_DIR)/gds.sum | $(TOP_FLOW_DIR)/final.odb
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GDS_DEF=$(abspath $(TOP_FLOW_DIR))/final.def SLICE_LEF=$(abspath $(SLICE_LEF)) \
	  SLICE_GDS=$(abspath $(SLICE_GDS)) GDS_OUT=$(abspath $@) $(TOP_STREAM) flow/top/gds.py > $(TOP_FLOW_DIR)/gds.log 2>&1 \
	  || (tail -20 $(TOP_FLOW_DIR)/gds.log; exit 1)
	@grep "^gds:" $(TOP_FLOW_DIR)/gds.log

$(TOP_FLOW_DIR)/placed.png: $(TOP_FLOW_DIR)/place.sum flow/top/picture.tcl | $(TOP_FLOW_DIR)/placed.odb
	$(top_env) PICTURE_DEF=$(abspath $(TOP_FLOW_DIR))/placed.def PICTURE_PNG=$(abspath $@) \
	  $(TOP_PICTURE) flow/top/picture.tcl > $(TOP_FLOW_DIR)/picture.log 2>&1 || (tail -20 $(TOP_FLOW_DIR)/picture.log; exit 1)

$(TOP_FLOW_DIR)/routed.png: $(TOP_FLOW_DIR)/gds.sum flow/top/picture.tcl | $(TOP_FLOW_DIR)/final.odb
	$(top_env) PICTURE_DEF=$(abspath $(TOP_FLOW_DIR))/final.def PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 \
	  $(TOP_PICTURE) flow/top/picture.tcl > $(TOP_FLOW_DIR)/picture_routed.log 2>&1 || (tail -20 $(TOP_FLOW_DIR)/picture_routed.log; exit 1)

top-floorplan: $(TOP_FLOW_DIR)/floorplan.odb
top-pdn: $(TOP_FLOW_DIR)/pdn.odb
top-place: $(TOP_FLOW_DIR)/placed.odb
top-cts: $(TOP_FLOW_DIR)/cts.odb
top-grt: $(TOP_FLOW_DIR)/grt.odb
top-route: $(TOP_FLOW_DIR)/routed.odb
top-eco: $(TOP_FLOW_DIR)/final.odb
top-gds: $(TOP_FLOW_DIR)/final.gds
top-routed-picture: $(TOP_FLOW_DIR)/routed.png
	cp $< doc/images/top_routed.png
top-picture: $(TOP_FLOW_DIR)/placed.png

# Hold the placed top, or the DEF given as TOP_RULES_INPUT, to its floorplan rules
TOP_RULES_INPUT ?= $(TOP_FLOW_DIR)/placed.def
top-rules: $(TOP_FLOW_DIR)/placed.odb
	$(top_env) TOP_RULES_DEF=$(abspath $(TOP_RULES_INPUT)) $(TOP_CHECK) scripts/floorplan_top_rules.tcl \
	  2>&1 | grep "^floorplan_top:" ; test $${PIPESTATUS[0]} -eq 0

# Show that the rules fail on a pin and a slice out of place
top-rules-bad: SHELL := /bin/bash
top-rules: SHELL := /bin/bash
top-rules-bad: $(TOP_FLOW_DIR)/placed.odb
	$(top_env) TOP_RULES_GOOD_DEF=$(abspath $(TOP_FLOW_DIR))/placed.def TOP_RULES_DEF=$(abspath $(TOP_FLOW_DIR))/rules_bad.def \
	  $(TOP_CHECK) tests/cases/top_floorplan_bad.tcl > $(TOP_FLOW_DIR)/rules_bad.log 2>&1
	! $(top_env) TOP_RULES_DEF=$(abspath $(TOP_FLOW_DIR))/rules_bad.def $(TOP_CHECK) scripts/floorplan_top_rules.tcl \
	  > $(TOP_FLOW_DIR)/rules_bad_check.log 2>&1
	grep "FAIL" $(TOP_FLOW_DIR)/rules_bad_check.log
