# Hand-off views of the 48 KB derivative

D48_HANDOFF_DIR = $(D48_DIR)/handoff
D48_VIEWS_DIR = $(D48_DIR)/views

# The released hand-off's steps on the derivative's final files. These are read as they stand and by
# content, so that the hand-off never starts a layout and redoes a step only when a file it reads changed.
D48_HANDOFF_VARS = HANDOFF_UNIT=48k HANDOFF_BY_CONTENT=1 HANDOFF_DIR=$(D48_HANDOFF_DIR) \
  HANDOFF_TOP_DIR=$(D48_TOP_DIR) HANDOFF_TOP_RUN=$(D48_TOP_RUN) HANDOFF_TOP_LABEL=$(D48_TOP_RUN) \
  HANDOFF_SLICE_DIR=$(D48_SLICE_DIR) HANDOFF_SLICE_RUN=$(D48_SLICE_RUN) HANDOFF_SIGNOFF_DIR=$(D48_SIGNOFF_DIR) \
  TOP_NETLIST=$(D48_SYNTH_DIR)/lmu_top/synth.v SLICE_LEF=$(D48_SLICE_DIR)/lmu_slice.lef \
  SLICE_LIB=$(D48_SLICE_DIR)/lmu_slice_slow.lib $(D48_CHECKS_VARS)

.PHONY: handoff-48k

# The manifest step shows only the last line of the manifest script, whose failure the pipe hides, so
# fail here if any hand-off file is newer than the manifest.
handoff-48k: rtl-48k
	$(MAKE) -s handoff-inputs $(D48_HANDOFF_VARS)
	$(MAKE) -s handoff $(D48_HANDOFF_VARS)
	@test -s $(D48_HANDOFF_DIR)/MANIFEST.rst || { echo "handoff-48k: no manifest"; exit 1; }
	@newer=$$(find $(D48_HANDOFF_DIR) -type f -newer $(D48_HANDOFF_DIR)/MANIFEST.rst -not -path '*/commands/*'); \
	if [ -n "$$newer" ]; then echo "handoff-48k: the manifest is older than"; echo "$$newer"; exit 1; fi
	@echo "handoff-48k: $$(grep -c '^   \* - ``' $(D48_HANDOFF_DIR)/MANIFEST.rst) files in $(D48_HANDOFF_DIR)/MANIFEST.rst"

ifeq ($(HANDOFF_UNIT),48k)

# Counts and options of the derivative
HANDOFF_SLICES = $(D48_SLICES)
HANDOFF_SRAMS = $(shell expr $(D48_SLICES) \* 8)
HANDOFF_ISOLATION_FLAGS = $(D48_ISOLATION_FLAGS)
HANDOFF_VIEW_VARS = VIEW_SLICE_DIR=$(HANDOFF_SLICE_DIR) VIEWCHECK_DIR=$(D48_VIEWS_DIR)
HANDOFF_MANIFEST_FLAGS = --target handoff-48k --unit '48 KB derivative' --slices $(D48_SLICES)

# Files of the final layouts and sign-off runs that the steps read
HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP_DIR)/,final.odb final.v final.def final.gds) \
  $(addprefix $(HANDOFF_SLICE_DIR)/,final.odb final.v final.def final.gds lmu_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),lmu_slice_$(corner).lib view_$(corner).spef)) \
  $(foreach run,$(HANDOFF_SLICE_RUN) $(HANDOFF_TOP_RUN),$(HANDOFF_SIGNOFF_DIR)/$(run)/report.json)

# Power cycle with the derivative's package and RTL copy, which also counts its clamp gates
handoff_power_cycle = $(MAKE) -s power-cycle-netlist-48k D48_SIMS_DIR=$(HANDOFF_DIR)/sims \
  D48_TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v D48_SLICE_NETLIST=$(HANDOFF_SLICE_DIR)/final.v

# Copy the slice parasitics again when they change, not only their view
$(addprefix $(HANDOFF_DIR)/spef/lmu_slice_,$(addsuffix .spef,$(HANDOFF_CORNERS))): $(HANDOFF_DIR)/spef/lmu_slice_%.spef: \
  $(call handoff_input,$(HANDOFF_SLICE_DIR)/view_%.spef)

# Summarize BIST again after a new sign-off
$(HANDOFF_DIR)/reports/bist.txt: \
  $(call handoff_input,$(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_SLICE_RUN)/report.json $(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_TOP_RUN)/report.json)

# Check the views again when the slice's views or either level's routed layout change
$(HANDOFF_DIR)/reports/view_checks.txt: $(HANDOFF_DIR)/lef/lmu_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/,lib/lmu_slice_$(corner).lib spef/lmu_slice_$(corner).spef \
    spef/lmu_top_$(corner).spef)) \
  $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_SLICE_DIR)/final.odb)

# The released top's power intent lists eight slice instances. Write the derivative's with the same
# loop over six, and fail if the loop is no longer where it was.
$(HANDOFF_DIR)/upf/lmu_top.upf: upf/lmu_top.upf $(HANDOFF_SOURCE)
	$(call handoff_step,sed 's/index < 8}/index < $(D48_SLICES)}/' upf/lmu_top.upf > $@)
	@changed=$$(diff upf/lmu_top.upf $@ | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "handoff: $$changed lines of upf/lmu_top.upf changed, expected the slice loop"; rm $@; exit 1; fi

# Check each level's power intent as the project's UPF check does, on the audit netlist of the RTL copy
# with the slice as its ports. Synthesis renames the isolation enable, so the routed top has no net
# isolation_pass for the UPF to name.
handoff_upf_check = UPF_FILE=$(HANDOFF_DIR)/upf/$(1).upf $(2) UPF_WORK_DIR=$(D48_VIEWS_DIR)/upf $(UPF_CHECK) \
  > $@ 2>&1 || { tail -20 $@; exit 1; }

$(HANDOFF_DIR)/reports/upf_lmu_top.txt: $(HANDOFF_DIR)/upf/lmu_top.upf $(CHECKS_DIR)/netlist/lmu_top.v \
  $(CHECKS_DIR)/netlist/lmu_slice_ports.v upf/check_upf.tcl $(HANDOFF_SOURCE)
	$(call handoff_step,$(call handoff_upf_check,lmu_top,$(UPF_TOP_ENV)))
	@grep "^check_upf: .* slice instances\|^check_upf: [0-9]* problems\|^UPF CHECK" $@

$(HANDOFF_DIR)/reports/upf_lmu_slice.txt: $(HANDOFF_DIR)/upf/lmu_slice.upf $(CHECKS_DIR)/netlist/lmu_slice_ports.v \
  upf/check_upf.tcl $(HANDOFF_SOURCE)
	$(call handoff_step,$(call handoff_upf_check,lmu_slice,$(UPF_SLICE_ENV)))
	@grep "^check_upf: [0-9]* problems\|^UPF CHECK" $@

HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/reports/,upf_lmu_top.txt upf_lmu_slice.txt)

endif
