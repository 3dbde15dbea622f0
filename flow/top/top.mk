# Top level flow, included by the Makefile after the partition

TOP := $(BUILD)/lpm_top
TOP_DESIGN := designs/lpm_top.json
TOP_FUNC_SDC := constraints/lpm_top_func.sdc
TOP_SHIFT_SDC := constraints/lpm_top_shift.sdc
TOP_MACRO_LEFS_KIT := $(KIT_LEF)/fakeram7_2048x39.lef
TOP_MACRO_LIBS_KIT := $(KIT_LIB)/fakeram7_2048x39.lib

# The top's own RTL: the design's files less those of the partition
TOP_RTL = $(filter-out $(TRIE_RTL),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# Partition views. Until the partition has its own abstract and timing view, a
# provisional abstract of the planned size stands in, and synthesis keeps the
# partition as a black box with the RTL's ports.
TRIE_VIEW_LEF ?= $(TRIE)/views/lpm_trie.lef
TRIE_VIEW_LIB ?= $(TRIE)/views/lpm_trie_slow.lib
TOP_PROVISIONAL_SIZE := 120 183
TOP_TRIE_LEF = $(if $(wildcard $(TRIE_VIEW_LEF)),$(TRIE_VIEW_LEF),$(TOP)/abstract/lpm_trie.lef)
TOP_TRIE_LIB = $(wildcard $(TRIE_VIEW_LIB))
TOP_TRIE_BOX = $(if $(TOP_TRIE_LIB),,$(TOP)/abstract/lpm_trie_box.sv)

TOP_MACRO_LEFS = $(TOP_MACRO_LEFS_KIT) $(TOP_TRIE_LEF)
TOP_MACRO_LIBS = $(TOP_MACRO_LIBS_KIT) $(TOP_TRIE_LIB)
TOP_SETUP = flow/top/settings.tcl flow/top/libraries.tcl flow/top/constraints.tcl flow/top/open.tcl $(TOP_FUNC_SDC) tools/tools.mk \
  $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(SLOW_LIBS) $(TOP_MACRO_LIBS) "dont_use=$(DONT_USE)"

# Environment of every layout stage
TOP_ENV = PLATFORM_DIR=$(KIT) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(TOP_MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  FUNC_SDC=$(TOP_FUNC_SDC) DONT_USE="$(DONT_USE)"

.PHONY: synth-top floorplan-top place-top check-floorplan-top
synth-top: $(TOP)/synth/lpm_top.v
floorplan-top: $(TOP)/floorplan/lpm_top.odb $(TOP)/floorplan/power_sources.toml
place-top: $(TOP)/dplace/lpm_top.odb $(TOP)/dplace/lpm_top.png

# Provisional partition abstract and black box
$(TOP)/abstract/inputs.sha256: FORCE
	@$(STAMP) $@ rtl/lpm_trie.sv flow/trie/settings.tcl flow/top/partition_abstract.py flow/flowdata.py \
	  "size=$(TOP_PROVISIONAL_SIZE)"

$(TOP)/abstract/lpm_trie.lef: $(TOP)/abstract/inputs.sha256
	$(call stage,top provisional partition abstract,$(TOP)/abstract/abstract.log,$(PYTHON) \
	  flow/top/partition_abstract.py --rtl rtl/lpm_trie.sv --settings flow/trie/settings.tcl \
	  --width $(word 1,$(TOP_PROVISIONAL_SIZE)) --height $(word 2,$(TOP_PROVISIONAL_SIZE)) \
	  --out $@ --box $(TOP)/abstract/lpm_trie_box.sv)
	@cat $(TOP)/abstract/abstract.log

$(TOP)/abstract/lpm_trie_box.sv: $(TOP)/abstract/lpm_trie.lef ;

# Synthesis at the slow corner, the partition kept as a block
$(TOP)/synth/inputs.sha256: $(TOP_TRIE_BOX) FORCE
	@$(STAMP) $@ $(TOP_DESIGN) $(TOP_RTL) $(TOP_TRIE_BOX) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(SLOW_LIBS) $(TOP_MACRO_LIBS) "dont_use=$(SYNTH_DONT_USE)"

$(TOP)/synth/lpm_top.v: $(TOP)/synth/inputs.sha256
	@rm -rf $(TOP)/synth/stages
	$(call stage,top synthesis,$(TOP)/synth/synth.log,env SYNTH_TOP=lpm_top SYNTH_OUT=$@ \
	  SYNTH_REPORTS=$(TOP)/synth SYNTH_STAGES=$(TOP)/synth/stages SYNTH_THREADS=$(OTHER_THREADS) \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(TOP_RTL) $(TOP_TRIE_BOX)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff $(SYNTH_RUN))
	$(call no_match,$(SYNTH_NO_MATCH),$(TOP)/synth/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TOP)/synth/synth.log

# Floorplan: outline, block places and pins from the netlist, then taps and grid
$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/lpm_top.v $(TOP_TRIE_LEF) FORCE
	@$(STAMP) $@ $< flow/top/floorplan.py flow/flowdata.py flow/top/floorplan.tcl flow/top/power_grid.tcl \
	  $(TOP_SETUP)

$(TOP)/floorplan/lpm_top.odb: $(TOP)/floorplan/inputs.sha256
	$(call stage,top floorplan plan,$(TOP)/floorplan/plan.log,$(PYTHON) flow/top/floorplan.py \
	  --settings flow/top/settings.tcl --netlist $(TOP)/synth/lpm_top.v --partition-lef $(TOP_TRIE_LEF) \
	  --root-lef $(TOP_MACRO_LEFS_KIT) --cell-lef $(word 1,$(CELL_LEFS)) --outline $(TOP)/floorplan/outline.tcl \
	  --plan-tcl $(TOP)/floorplan/plan.tcl --pins $(TOP)/floorplan/pins.tcl --plan $(TOP)/floorplan/plan.json)
	@cat $(TOP)/floorplan/plan.log
	$(call stage,top floorplan,$(TOP)/floorplan/floorplan.log,env $(TOP_ENV) \
	  NETLIST=$(TOP)/synth/lpm_top.v OUTLINE_TCL=$(TOP)/floorplan/outline.tcl \
	  PLAN_TCL=$(TOP)/floorplan/plan.tcl PINS_TCL=$(TOP)/floorplan/pins.tcl STAGE_ODB=$@ \
	  STAGE_DEF=$(@:.odb=.def) REPORTS=$(TOP)/floorplan $(call PNR_RUN,$(OTHER_THREADS)) flow/top/floorplan.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TOP)/floorplan/floorplan.log)

$(TOP)/floorplan/lpm_top.def: $(TOP)/floorplan/lpm_top.odb ;

# Bump feed points on the M9 straps, for the drop analysis
$(TOP)/floorplan/bumps.sha256: $(TOP)/floorplan/lpm_top.def FORCE
	@$(STAMP) $@ $< flow/top/bumps.py flow/flowdata.py flow/top/settings.tcl

$(TOP)/floorplan/power_sources.toml: $(TOP)/floorplan/bumps.sha256
	$(call stage,top bump points,$(TOP)/floorplan/bumps.log,$(PYTHON) flow/top/bumps.py \
	  --settings flow/top/settings.tcl --def $(TOP)/floorplan/lpm_top.def --out $@)
	@cat $(TOP)/floorplan/bumps.log

# Later layout stages, each from the database of the one before:
# top_stage NAME, PREVIOUS, SCRIPT, THREADS, FURTHER INPUTS
define top_stage
$(TOP)/$(1)/inputs.sha256: $(TOP)/$(2)/lpm_top.odb FORCE
	@$$(STAMP) $$@ $$< $(3) $(5) $$(TOP_SETUP)

$(TOP)/$(1)/lpm_top.odb: $(TOP)/$(1)/inputs.sha256
	$$(call stage,top $(1),$(TOP)/$(1)/$(1).log,env $$(TOP_ENV) STAGE_IN=$(TOP)/$(2)/lpm_top.odb \
	  STAGE_ODB=$$@ STAGE_DEF=$$(@:.odb=.def) REPORTS=$(TOP)/$(1) $$(call PNR_RUN,$(4)) $(3))
	$$(call no_match,$$(PNR_NO_MATCH),$(TOP)/$(1)/$(1).log)

$(TOP)/$(1)/lpm_top.def: $(TOP)/$(1)/lpm_top.odb ;
endef

$(eval $(call top_stage,scan,floorplan,flow/top/scan_swap.tcl,$(OTHER_THREADS),))
$(eval $(call top_stage,gplace,scan,flow/top/global_place.tcl,$(LAYOUT_THREADS),flow/top/scan_stitch.tcl))
$(eval $(call top_stage,dplace,gplace,flow/top/detail_place.tcl,$(LAYOUT_THREADS),flow/top/report_timing.tcl))

# Placement picture
$(TOP)/dplace/picture.sha256: $(TOP)/dplace/lpm_top.def FORCE
	@$(STAMP) $@ $< flow/top/picture.tcl

$(TOP)/dplace/lpm_top.png: $(TOP)/dplace/picture.sha256
	$(call stage,top picture,$(TOP)/dplace/picture.log,env QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  PICTURE_DEF=$(TOP)/dplace/lpm_top.def PICTURE_PNG=$@ PICTURE_WIDTH=2000 \
	  $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/top/picture.tcl)
	@grep -E '^(worst slack|tns)' $(TOP)/dplace/dplace.log

# Floorplan targets on the placed top
check-floorplan-top: $(TOP)/dplace/lpm_top.def
	$(PYTHON) flow/top/check_floorplan.py --settings flow/top/settings.tcl --plan $(TOP)/floorplan/plan.json \
	  --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)
