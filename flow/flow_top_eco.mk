# lmu_top power recovery ECO on the routed release database

TOP_ECO_DIR ?= build/flow_top_eco

# Steps of the ECO: swap and rvt (threshold flavors in place), size and remove (both route again)
TOP_ECO_STEPS ?= swap size rvt

# Setup slack in ps, over the margin, that a net to be routed again keeps before routing
TOP_ECO_REROUTE_GUARD ?= 60

# First route of the ECO: incremental (the changed nets) or full (every signal net from new guides),
# and the distance in um around a routing fault within which the nets of cell pins are routed again
TOP_ECO_ROUTE ?= full
TOP_ECO_RIPUP_UM ?= 2

top_eco_env = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_SDC=$(abspath $(TOP_SDC)) SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) \
  TOP_OUT_DIR=$(abspath $(TOP_ECO_DIR)) TOP_ECO_BASE=$(abspath $(TOP_FLOW_DIR)) TOP_ECO_STEPS="$(TOP_ECO_STEPS)" \
  TOP_ECO_REROUTE_GUARD=$(TOP_ECO_REROUTE_GUARD) TOP_ECO_ROUTE=$(TOP_ECO_ROUTE) TOP_ECO_RIPUP_UM=$(TOP_ECO_RIPUP_UM)

.PHONY: top-power-eco top-eco-gds top-eco-routed-picture

# The routed top is read as it stands, like the slice views, so that the ECO never starts
# a build of the release database. Its content still decides whether the ECO reruns.
$(TOP_ECO_DIR)/power_eco.sum: private TOP_VIEWS = $(TOP_FLOW_DIR)/final.odb $(SLICE_LEF) $(SLICE_VIEW_DIR)lmu_slice_fast.lib
$(TOP_ECO_DIR)/power_eco.sum: $(TOP_SCRIPTS) flow/top/timing.tcl flow/top/power_eco.tcl $(TOP_SDC_FILES) FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^) $(TOP_VIEWS); echo "steps: $(TOP_ECO_STEPS)"; \
	  echo "reroute guard: $(TOP_ECO_REROUTE_GUARD)"; echo "route: $(TOP_ECO_ROUTE), rip-up $(TOP_ECO_RIPUP_UM) um"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow_top: inputs of power_eco changed"; fi

$(TOP_ECO_DIR)/eco_routed.odb: $(TOP_ECO_DIR)/power_eco.sum
	$(top_eco_env) $(PNR_TOP_ECO) flow/top/power_eco.tcl > $(TOP_ECO_DIR)/power_eco.log 2>&1 \
	  || (tail -30 $(TOP_ECO_DIR)/power_eco.log; exit 1)
	@grep -h "^power_eco: \|^power_eco_[a-z]*: " $(TOP_ECO_DIR)/power_eco.log

# Threshold swaps judged on the routed ECO's extracted wires, which need no route
$(TOP_ECO_DIR)/vt.sum: $(TOP_ECO_DIR)/power_eco.sum flow/top/power_eco_vt.tcl FORCE
	$(top_stamp)

$(TOP_ECO_DIR)/eco_vt.odb: $(TOP_ECO_DIR)/vt.sum | $(TOP_ECO_DIR)/eco_routed.odb
	$(top_eco_env) $(PNR_TOP_ECO) flow/top/power_eco_vt.tcl > $(TOP_ECO_DIR)/power_eco_vt.log 2>&1 \
	  || (tail -30 $(TOP_ECO_DIR)/power_eco_vt.log; exit 1)
	@grep -h "^power_eco_vt: " $(TOP_ECO_DIR)/power_eco_vt.log

# Pins that the routed ECO left over a slew or capacitance limit, mended on the routed database
$(TOP_ECO_DIR)/limits.sum: $(TOP_ECO_DIR)/vt.sum flow/top/power_eco_limits.tcl FORCE
	$(top_stamp)

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/limits.sum | $(TOP_ECO_DIR)/eco_vt.odb
	$(top_eco_env) $(PNR_TOP_ECO) flow/top/power_eco_limits.tcl > $(TOP_ECO_DIR)/power_eco_limits.log 2>&1 \
	  || (tail -30 $(TOP_ECO_DIR)/power_eco_limits.log; exit 1)
	@grep -h "^power_eco_limits: \|^power_eco_final: " $(TOP_ECO_DIR)/power_eco_limits.log

# Merge the kit's cells and the slice's own GDS into the changed top
$(TOP_ECO_DIR)/gds.sum: private TOP_VIEWS = $(SLICE_GDS) $(SLICE_LEF)
$(TOP_ECO_DIR)/gds.sum: $(TOP_ECO_DIR)/limits.sum flow/top/gds.py FORCE
	$(top_stamp)

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/gds.sum | $(TOP_ECO_DIR)/final.odb
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GDS_FLAVORS="L SL R" GDS_DEF=$(abspath $(TOP_ECO_DIR))/final.def SLICE_LEF=$(abspath $(SLICE_LEF)) \
	  SLICE_GDS=$(abspath $(SLICE_GDS)) GDS_OUT=$(abspath $@) $(TOP_STREAM) flow/top/gds.py > $(TOP_ECO_DIR)/gds.log 2>&1 \
	  || (tail -20 $(TOP_ECO_DIR)/gds.log; exit 1)
	@grep "^gds:" $(TOP_ECO_DIR)/gds.log

top-power-eco: $(TOP_ECO_DIR)/final.odb
top-eco-gds: $(TOP_ECO_DIR)/final.gds

# Picture of the changed top, as released
$(TOP_ECO_DIR)/routed.png: $(TOP_ECO_DIR)/gds.sum flow/top/picture.tcl | $(TOP_ECO_DIR)/final.odb
	$(top_env) PICTURE_DEF=$(abspath $(TOP_ECO_DIR))/final.def PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 PICTURE_RVT=1 \
	  $(TOP_PICTURE) flow/top/picture.tcl > $(TOP_ECO_DIR)/picture_routed.log 2>&1 || (tail -20 $(TOP_ECO_DIR)/picture_routed.log; exit 1)

top-eco-routed-picture: $(TOP_ECO_DIR)/routed.png
	cp $< doc/images/top_eco_routed.png
