# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_RECORDS = $(HANDOFF_DIR)/commands
HANDOFF_SOURCE = $(HANDOFF_DIR)/source.txt
HANDOFF_CORNERS = slow typical fast
HANDOFF_STREAM ?= klayout -zz -r
HANDOFF_SIGNOFF_DIR ?= build/signoff

# The top's final database and the sign-off run that judged it
HANDOFF_TOP_DIR ?= $(TOP_FLOW_DIR)
HANDOFF_TOP_RUN ?= lmu_top
HANDOFF_TOP_LABEL ?= lmu_top

# The slice's final database and views, and the sign-off run that judged it
HANDOFF_SLICE_DIR ?= $(SLICE_FLOW_DIR)
HANDOFF_SLICE_RUN ?= lmu_slice

# What the checks expect of the unit, and options that a unit other than the released one adds
HANDOFF_SLICES ?= 8
HANDOFF_SRAMS ?= 64
HANDOFF_ISOLATION_FLAGS ?=
HANDOFF_VIEW_VARS ?=
HANDOFF_MANIFEST_FLAGS ?=
handoff_top_env = $(top_env) TOP_OUT_DIR=$(abspath $(HANDOFF_TOP_DIR))
PYTHON ?= python3

HANDOFF_FILES = \
  $(addprefix $(HANDOFF_DIR)/gds/,lmu_top.gds lmu_slice.gds) \
  $(addprefix $(HANDOFF_DIR)/lef/,lmu_top.lef lmu_slice.lef) \
  $(foreach level,lmu_top lmu_slice,$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
  $(addprefix $(HANDOFF_DIR)/netlist/,lmu_top.v lmu_slice.v lmu_top.pg.v lmu_slice.pg.v) \
  $(foreach level,lmu_top lmu_slice,$(foreach kind,func shift ports,$(HANDOFF_DIR)/constraints/$(level).$(kind).sdc)) \
  $(addprefix $(HANDOFF_DIR)/upf/,lmu_top.upf lmu_slice.upf) \
  $(addprefix $(HANDOFF_DIR)/reports/,isolation_audit.txt power_cycle.txt bist.txt view_checks.txt)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST.rst

# Keep the command that wrote each file, for the manifest: $(call handoff_record,FILES,COMMAND)
handoff_record = $(shell mkdir -p $(HANDOFF_RECORDS))$(foreach file,$(1), \
  $(file >$(HANDOFF_RECORDS)/$(subst /,_,$(patsubst $(HANDOFF_DIR)/%,%,$(file))).cmd,$(strip $(2))))

# Run a command and record it for the target: $(call handoff_step,COMMAND)
define handoff_step
@mkdir -p $(dir $@)
$(call handoff_record,$@,$(1))
$(1)
endef

# Name the layout files that a step reads: $(call handoff_input,FILES). With HANDOFF_BY_CONTENT set, each
# stands for its checksum in inputs/, which make handoff-inputs rewrites only when the file's content
# changed, so that a layout written again with the same content starts no step. A routed database then
# also stands for the netlist and DEF written with it.
handoff_input = $(if $(HANDOFF_BY_CONTENT),$(addsuffix .md5,$(addprefix $(HANDOFF_DIR)/inputs/,$(call handoff_final_files,$(1)))),$(1))
handoff_final_files = $(foreach file,$(1),$(file) $(if $(filter %/final.odb,$(file)),$(file:.odb=.v) $(file:.odb=.def)))

# Refresh the checksums of HANDOFF_INPUTS in a make call of its own, before the hand-off. As the target of
# a rule that always runs, a checksum would restart the pattern rules that read it on every call, even
# when the rule left it as it was.
.PHONY: handoff-inputs
handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	  stamp=$(HANDOFF_DIR)/inputs/$$file.md5; \
	  mkdir -p $$(dirname $$stamp); \
	  md5sum $$file > $$stamp.new || { rm -f $$stamp.new; exit 1; }; \
	  if cmp -s $$stamp.new $$stamp; then rm $$stamp.new; else mv $$stamp.new $$stamp; echo "handoff: $$file is new or changed"; fi; \
	done
	$(foreach file,$(HANDOFF_INPUTS),$(call handoff_record,$(HANDOFF_DIR)/inputs/$(file).md5,md5sum $(file)))

# Rebuild every view when the commit or the state of the working tree changes, so that the manifest names
# the source of each file
$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(dir $@)
	@{ echo "commit $$(git rev-parse HEAD)"; \
	  if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; git status --porcelain; fi; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: source is $$(head -1 $@), $$(sed -n 2p $@)"; fi
	$(call handoff_record,$@,git rev-parse HEAD; git status --porcelain)

# Layouts, each checked for its slices and SRAMs with geometry
handoff_gds_check = GDS_FILE=$@ GDS_TOP=$(1) GDS_CELLS="$(2)" $(HANDOFF_STREAM) scripts/check_gds.py \
  > $(HANDOFF_DIR)/reports/gds_$(1).txt 2>&1 || { cat $(HANDOFF_DIR)/reports/gds_$(1).txt; exit 1; }

$(HANDOFF_DIR)/gds/lmu_top.gds: $(call handoff_input,$(HANDOFF_TOP_DIR)/final.gds) scripts/check_gds.py $(HANDOFF_SOURCE)
	$(call handoff_step,cp $(HANDOFF_TOP_DIR)/final.gds $@)
	@mkdir -p $(HANDOFF_DIR)/reports
	$(call handoff_record,$(HANDOFF_DIR)/reports/gds_lmu_top.txt,$(call handoff_gds_check,lmu_top,lmu_slice:$(HANDOFF_SLICES) fakeram7_128x64:$(HANDOFF_SRAMS)))
	$(call handoff_gds_check,lmu_top,lmu_slice:$(HANDOFF_SLICES) fakeram7_128x64:$(HANDOFF_SRAMS))
	@grep "^gds_check" $(HANDOFF_DIR)/reports/gds_lmu_top.txt

$(HANDOFF_DIR)/gds/lmu_slice.gds: $(call handoff_input,$(HANDOFF_SLICE_DIR)/final.gds) scripts/check_gds.py $(HANDOFF_SOURCE)
	$(call handoff_step,cp $(HANDOFF_SLICE_DIR)/final.gds $@)
	@mkdir -p $(HANDOFF_DIR)/reports
	$(call handoff_record,$(HANDOFF_DIR)/reports/gds_lmu_slice.txt,$(call handoff_gds_check,lmu_slice,fakeram7_128x64:8))
	$(call handoff_gds_check,lmu_slice,fakeram7_128x64:8)
	@grep "^gds_check" $(HANDOFF_DIR)/reports/gds_lmu_slice.txt

# Abstracts: the top's from its routed database, the slice's as its build wrote it
handoff_abstract_check = $(PYTHON) scripts/check_abstract.py $@ --macro $(1) --netlist $(2) $(3) \
  > $(HANDOFF_DIR)/reports/abstract_$(1).txt || { cat $(HANDOFF_DIR)/reports/abstract_$(1).txt; exit 1; }
HANDOFF_TOP_ABSTRACT_RULES = --supply VDD VDD_SW VSS --supply-layers M8 M9 --obs-layers M1 M2 M3 M4 M5 M6 M7 \
  --free-layers M8 M9 --def $(HANDOFF_TOP_DIR)/final.def
HANDOFF_SLICE_ABSTRACT_RULES = --supply VDD_SW VSS --supply-layers M6 --obs-layers M1 M2 M3 M4 M5 M6

$(HANDOFF_DIR)/lef/lmu_top.lef: $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb) flow/top/abstract.tcl flow/top/settings.tcl \
  scripts/check_abstract.py $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports
	$(call handoff_record,$(HANDOFF_DIR)/logs/abstract_lmu_top.log,$(handoff_top_env) VIEW_LEF=$(abspath $@) $(PNR_TOP) flow/top/abstract.tcl)
	$(call handoff_step,$(handoff_top_env) VIEW_LEF=$(abspath $@) $(PNR_TOP) flow/top/abstract.tcl \
	  > $(HANDOFF_DIR)/logs/abstract_lmu_top.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/abstract_lmu_top.log; exit 1; })
	@grep "^abstract:" $(HANDOFF_DIR)/logs/abstract_lmu_top.log
	$(call handoff_record,$(HANDOFF_DIR)/reports/abstract_lmu_top.txt,$(call handoff_abstract_check,lmu_top,$(HANDOFF_TOP_DIR)/final.v,$(HANDOFF_TOP_ABSTRACT_RULES)))
	$(call handoff_abstract_check,lmu_top,$(HANDOFF_TOP_DIR)/final.v,$(HANDOFF_TOP_ABSTRACT_RULES))
	@grep -v "^  " $(HANDOFF_DIR)/reports/abstract_lmu_top.txt

$(HANDOFF_DIR)/lef/lmu_slice.lef: $(call handoff_input,$(HANDOFF_SLICE_DIR)/lmu_slice.lef $(HANDOFF_SLICE_DIR)/final.odb) \
  scripts/check_abstract.py $(HANDOFF_SOURCE)
	$(call handoff_step,cp $(HANDOFF_SLICE_DIR)/lmu_slice.lef $@)
	@mkdir -p $(HANDOFF_DIR)/reports
	$(call handoff_record,$(HANDOFF_DIR)/reports/abstract_lmu_slice.txt,$(call handoff_abstract_check,lmu_slice,$(HANDOFF_SLICE_DIR)/final.v,$(HANDOFF_SLICE_ABSTRACT_RULES)))
	$(call handoff_abstract_check,lmu_slice,$(HANDOFF_SLICE_DIR)/final.v,$(HANDOFF_SLICE_ABSTRACT_RULES))
	@grep -v "^  " $(HANDOFF_DIR)/reports/abstract_lmu_slice.txt

# Top timing views and parasitics, one corner a session. The view SDC leaves out the driving cell,
# which the view would otherwise count into every arc from the clock port.
handoff_top_view_files = $(HANDOFF_DIR)/lib/lmu_top_$(1).lib $(HANDOFF_DIR)/spef/lmu_top_$(1).spef \
  $(HANDOFF_DIR)/logs/views_lmu_top_$(1).log
handoff_top_view = $(handoff_top_env) SDC_FOR_VIEWS=1 VIEW_CORNER=$(1) VIEW_LIB=$(abspath $(HANDOFF_DIR))/lib/lmu_top_$(1).lib \
  VIEW_SPEF=$(abspath $(HANDOFF_DIR))/spef/lmu_top_$(1).spef $(PNR_TOP) flow/top/views.tcl

$(HANDOFF_DIR)/lib/lmu_top_%.lib $(HANDOFF_DIR)/spef/lmu_top_%.spef: \
  $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb $(SLICE_VIEW_DIR)lmu_slice_%.lib) \
  flow/top/views.tcl flow/top/settings.tcl $(TOP_SDC_FILES) $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/logs
	$(call handoff_record,$(call handoff_top_view_files,$*),$(call handoff_top_view,$*))
	$(call handoff_top_view,$*) > $(HANDOFF_DIR)/logs/views_lmu_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/views_lmu_top_$*.log; exit 1; }
	@grep "^views:" $(HANDOFF_DIR)/logs/views_lmu_top_$*.log
	@grep -qE 'cell \("?lmu_top"?\)' $(HANDOFF_DIR)/lib/lmu_top_$*.lib

# Slice timing views and parasitics, each written in its own session by the slice's build
$(HANDOFF_DIR)/lib/lmu_slice_%.lib: $(call handoff_input,$(HANDOFF_SLICE_DIR)/lmu_slice_%.lib) $(HANDOFF_SOURCE)
	$(call handoff_step,cp $(HANDOFF_SLICE_DIR)/lmu_slice_$*.lib $@)

$(HANDOFF_DIR)/spef/lmu_slice_%.spef: $(call handoff_input,$(HANDOFF_SLICE_DIR)/lmu_slice_%.lib) $(HANDOFF_SOURCE)
	$(call handoff_step,cp $(HANDOFF_SLICE_DIR)/view_$*.spef $@)

# Routed netlists, and the same with supply pins from each routed database
handoff_supply_netlist = NETLIST_DB=$(1) NETLIST_OUT=$@ $(2) flow/handoff/supply_netlist.tcl

$(HANDOFF_DIR)/netlist/lmu_top.v: $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb) $(HANDOFF_SOURCE)
	$(call handoff_step,cp $(HANDOFF_TOP_DIR)/final.v $@)

$(HANDOFF_DIR)/netlist/lmu_slice.v: $(call handoff_input,$(HANDOFF_SLICE_DIR)/final.odb) $(HANDOFF_SOURCE)
	$(call handoff_step,cp $(HANDOFF_SLICE_DIR)/final.v $@)

$(HANDOFF_DIR)/netlist/lmu_top.pg.v: $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb) flow/handoff/supply_netlist.tcl $(HANDOFF_SOURCE)
	$(call handoff_step,$(call handoff_supply_netlist,$(HANDOFF_TOP_DIR)/final.odb,$(PNR_TOP)))

$(HANDOFF_DIR)/netlist/lmu_slice.pg.v: $(call handoff_input,$(HANDOFF_SLICE_DIR)/final.odb) flow/handoff/supply_netlist.tcl $(HANDOFF_SOURCE)
	$(call handoff_step,$(call handoff_supply_netlist,$(HANDOFF_SLICE_DIR)/final.odb,$(PNR)))

# Constraints and power intent as the builds and sign-off read them
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc $(HANDOFF_SOURCE)
	$(call handoff_step,cp constraints/$*.sdc $@)

$(HANDOFF_DIR)/upf/%.upf: upf/%.upf $(HANDOFF_SOURCE)
	$(call handoff_step,cp upf/$*.upf $@)

# Isolation audit of the routed top, with its table of nets
handoff_isolation = $(PYTHON) scripts/check_isolation.py $(HANDOFF_TOP_DIR)/final.v --kit-lef \
  --slice-interface $(CHECKS_DIR)/netlist/lmu_slice_ports.v --enable-source '$(ISOLATION_SOURCE)'$(if $(HANDOFF_ISOLATION_FLAGS), $(HANDOFF_ISOLATION_FLAGS)) \
  --table $(HANDOFF_DIR)/reports/isolation_nets.txt

$(HANDOFF_DIR)/reports/isolation_audit.txt: $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb) $(CHECKS_DIR)/netlist/lmu_slice_ports.v \
  scripts/check_isolation.py $(HANDOFF_SOURCE)
	$(call handoff_record,$(HANDOFF_DIR)/reports/isolation_nets.txt,$(handoff_isolation))
	$(call handoff_step,$(handoff_isolation) > $@ || { cat $@; exit 1; })
	@grep -v "^  " $@
	@grep -q "^check_isolation: cells before a clamp 0 " $@

# Power-cycle simulation on the routed netlists, in a folder of its own
HANDOFF_POWER_CYCLE_FILES = $(addprefix $(HANDOFF_DIR)/sims/,power_cycle/netlist.log power_cycle/clamp_checks.svh \
  models/asap7_cells.v)
handoff_power_cycle = $(MAKE) -s power-cycle-netlist SIMS_DIR=$(HANDOFF_DIR)/sims \
  SIMS_TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v SIMS_SLICE_NETLIST=$(HANDOFF_SLICE_DIR)/final.v

$(HANDOFF_DIR)/reports/power_cycle.txt: $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_SLICE_DIR)/final.odb) \
  tests/power_cycle_top.sv scripts/handoff_summary.py $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_DIR)/reports
	$(call handoff_record,$(HANDOFF_POWER_CYCLE_FILES),$(handoff_power_cycle))
	$(handoff_power_cycle)
	$(call handoff_step,$(PYTHON) scripts/handoff_summary.py power-cycle $(HANDOFF_DIR)/sims/power_cycle/netlist.log --out $@)

# Memory BIST on the final netlists, as sign-off's gate-level runs of both levels printed it
handoff_bist = $(PYTHON) scripts/handoff_summary.py bist \
  --level $(HANDOFF_SLICE_RUN)=$(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_SLICE_RUN)=$(HANDOFF_SLICE_DIR)/final.def \
  --level $(HANDOFF_TOP_LABEL)=$(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_TOP_RUN)=$(HANDOFF_TOP_DIR)/final.def --out $@

$(HANDOFF_DIR)/reports/bist.txt: $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_SLICE_DIR)/final.odb) \
  scripts/handoff_summary.py $(HANDOFF_SOURCE)
	$(call handoff_step,$(handoff_bist))

# Abstracts and timing views of both levels against their routed layouts, with their bad inputs
$(HANDOFF_DIR)/reports/view_checks.txt: $(HANDOFF_DIR)/lef/lmu_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/lmu_top_$(corner).lib) \
  scripts/views.mk scripts/check_view_lef.py scripts/check_view_timing.py scripts/view_timing.tcl $(HANDOFF_SOURCE)
	$(call handoff_step,$(MAKE) -s view-checks HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR)$(if $(HANDOFF_VIEW_VARS), $(HANDOFF_VIEW_VARS)) > $@ 2>&1 || { tail -30 $@; exit 1; })
	@grep "^view-checks:" $@

# The 48 KB derivative's own steps, which take effect with HANDOFF_UNIT=48k
include flow/handoff_48k.mk

# List every file with what it is, its command, size and checksum
$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --records $(HANDOFF_RECORDS) \
	  --top-db $(HANDOFF_TOP_DIR) --slice-db $(HANDOFF_SLICE_DIR)$(if $(HANDOFF_MANIFEST_FLAGS), $(HANDOFF_MANIFEST_FLAGS)) --out $@ | tail -1; \
	  exit $${PIPESTATUS[0]}
