# Witherite-LPM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build
PYTHON := python3
STAMP := $(PYTHON) flow/stamp.py
OPENROAD := openroad
SIGNOFF := signoff
SDC_HELPER := /opt/signoff/sdc.tcl

# Thread counts
LAYOUT_THREADS := 8
OTHER_THREADS := 4

.PHONY: help
help:
	@echo "make synth-trie | floorplan-trie | place-trie | check-floorplan-trie | early-trie | ci-flow-trie"

# ASAP7 kit, read in place
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cell libraries of one corner, LVT first
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)

# Cells that no step may add. The kit bars its smallest cells to ease routing.
# DFFHQx4 and the other flops here have no scan twin, and clock gates come only
# from the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*

# Synthesis also bars the scan flops, which the layout swaps in after the floorplan
SYNTH_DONT_USE := $(DONT_USE) SDF*

# Run a stage with its log, and show the end of the log when it fails
define stage
@echo "-- $(1)"
@mkdir -p $(dir $(2))
@start=$$(date +%s); \
if ! $(3) > $(2) 2>&1; then tail -n 40 $(2); echo "-- $(1) failed, log $(2)"; exit 1; fi; \
seconds=$$(( $$(date +%s) - start )); echo "$$seconds" > $(2).seconds; \
echo "-- $(1) done in $$seconds s, log $(2)"
endef

# Fail when a log shows a constraint or setting that names nothing
define no_match
@if grep -E '$(1)' $(2); then echo "-- $(2) names objects that do not exist"; exit 1; fi
endef

.PHONY: FORCE
FORCE:


# Trie partition

TRIE := $(BUILD)/lpm_trie
TRIE_DESIGN := designs/lpm_trie.json
TRIE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TRIE_DESIGN)"))["files"]))')
TRIE_FUNC_SDC := constraints/lpm_trie_func.sdc
TRIE_SHIFT_SDC := constraints/lpm_trie_shift.sdc
TRIE_MACROS := fakeram_256x128 fakeram7_256x32
TRIE_MACRO_LEFS := $(TRIE_MACROS:%=$(KIT_LEF)/%.lef)
TRIE_MACRO_LIBS := $(TRIE_MACROS:%=$(KIT_LIB)/%.lib)
TRIE_KIT := $(TECH_LEF) $(CELL_LEFS) $(TRIE_MACRO_LEFS) $(SLOW_LIBS) $(TRIE_MACRO_LIBS)
TRIE_SETUP := flow/trie/settings.tcl flow/trie/libraries.tcl flow/trie/constraints.tcl \
  flow/trie/open.tcl $(TRIE_FUNC_SDC) $(SDC_HELPER) tools/tools.mk $(TRIE_KIT) "dont_use=$(DONT_USE)"

# Environment of every layout stage
TRIE_ENV = PLATFORM_DIR=$(KIT) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(TRIE_MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(TRIE_MACRO_LIBS)" \
  SDC=$(TRIE_FUNC_SDC) DONT_USE="$(DONT_USE)"

.PHONY: synth-trie floorplan-trie place-trie check-floorplan-trie early-trie ci-flow-trie
synth-trie: $(TRIE)/synth/lpm_trie.v
floorplan-trie: $(TRIE)/floorplan/lpm_trie.odb
place-trie: $(TRIE)/dplace/lpm_trie.odb $(TRIE)/dplace/lpm_trie.png

# Synthesis at the slow corner
$(TRIE)/synth/inputs.sha256: FORCE
	@$(STAMP) $@ $(TRIE_DESIGN) $(TRIE_RTL) $(TRIE_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(SLOW_LIBS) $(TRIE_MACRO_LIBS) "dont_use=$(SYNTH_DONT_USE)"

$(TRIE)/synth/lpm_trie.v: $(TRIE)/synth/inputs.sha256
	@rm -rf $(TRIE)/synth/stages
	$(call stage,trie synthesis,$(TRIE)/synth/synth.log,env SYNTH_TOP=lpm_trie SYNTH_OUT=$@ \
	  SYNTH_REPORTS=$(TRIE)/synth SYNTH_STAGES=$(TRIE)/synth/stages SYNTH_THREADS=$(OTHER_THREADS) \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TRIE_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(TRIE_RTL)" SYNTH_SDC=$(TRIE_FUNC_SDC) SYNTH_SDC_DIR=$(dir $(SDC_HELPER)) $(SYNTH_RUN))
	$(call no_match,$(SYNTH_NO_MATCH),$(TRIE)/synth/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TRIE)/synth/synth.log

# Floorplan: outline and macro and pin places from the netlist, then taps and grid
$(TRIE)/floorplan/inputs.sha256: $(TRIE)/synth/lpm_trie.v FORCE
	@$(STAMP) $@ $< flow/floorplan.py flow/flowdata.py flow/trie/floorplan.tcl flow/trie/power_grid.tcl \
	  $(TRIE_SETUP)

$(TRIE)/floorplan/lpm_trie.odb: $(TRIE)/floorplan/inputs.sha256
	$(call stage,trie floorplan plan,$(TRIE)/floorplan/plan.log,$(PYTHON) flow/floorplan.py \
	  --settings flow/trie/settings.tcl --netlist $(TRIE)/synth/lpm_trie.v \
	  --lef $(CELL_LEFS) $(TRIE_MACRO_LEFS) --outline $(TRIE)/floorplan/outline.tcl \
	  --placement $(TRIE)/floorplan/placement.tcl --plan $(TRIE)/floorplan/plan.json)
	@cat $(TRIE)/floorplan/plan.log
	$(call stage,trie floorplan,$(TRIE)/floorplan/floorplan.log,env $(TRIE_ENV) \
	  NETLIST=$(TRIE)/synth/lpm_trie.v OUTLINE_TCL=$(TRIE)/floorplan/outline.tcl \
	  PLACEMENT_TCL=$(TRIE)/floorplan/placement.tcl STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	  $(call PNR_RUN,$(OTHER_THREADS)) flow/trie/floorplan.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TRIE)/floorplan/floorplan.log)

# Later layout stages, each from the database of the one before:
# trie_stage NAME, PREVIOUS, SCRIPT, THREADS, FURTHER INPUTS
define trie_stage
$(TRIE)/$(1)/inputs.sha256: $(TRIE)/$(2)/lpm_trie.odb FORCE
	@$$(STAMP) $$@ $$< $(3) $(5) $$(TRIE_SETUP)

$(TRIE)/$(1)/lpm_trie.odb: $(TRIE)/$(1)/inputs.sha256
	$$(call stage,trie $(1),$(TRIE)/$(1)/$(1).log,env $$(TRIE_ENV) STAGE_IN=$(TRIE)/$(2)/lpm_trie.odb \
	  STAGE_ODB=$$@ STAGE_DEF=$$(@:.odb=.def) REPORTS=$(TRIE)/$(1) $$(call PNR_RUN,$(4)) $(3))
	$$(call no_match,$$(PNR_NO_MATCH),$(TRIE)/$(1)/$(1).log)

$(TRIE)/$(1)/lpm_trie.def: $(TRIE)/$(1)/lpm_trie.odb ;
endef

$(eval $(call trie_stage,scan,floorplan,flow/trie/scan_swap.tcl,$(OTHER_THREADS),))
$(eval $(call trie_stage,gplace,scan,flow/trie/global_place.tcl,$(LAYOUT_THREADS),flow/trie/scan_stitch.tcl))
$(eval $(call trie_stage,dplace,gplace,flow/trie/detail_place.tcl,$(LAYOUT_THREADS),flow/trie/report_timing.tcl))

# Placement picture and timing summary
$(TRIE)/dplace/picture.sha256: $(TRIE)/dplace/lpm_trie.def FORCE
	@$(STAMP) $@ $< flow/trie/picture.tcl

$(TRIE)/dplace/lpm_trie.png: $(TRIE)/dplace/picture.sha256
	$(call stage,trie picture,$(TRIE)/dplace/picture.log,env QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TRIE_MACRO_LEFS)" \
	  PICTURE_DEF=$(TRIE)/dplace/lpm_trie.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/trie/picture.tcl)
	@grep -E '^(worst slack|tns)' $(TRIE)/dplace/dplace.log

# Floorplan and scan targets on the placed partition
check-floorplan-trie: $(TRIE)/dplace/lpm_trie.def
	$(PYTHON) flow/check_floorplan.py --settings flow/trie/settings.tcl --plan $(TRIE)/floorplan/plan.json \
	  --def $< --lef $(CELL_LEFS) $(TRIE_MACRO_LEFS)

# Sign-off's constraint and tap checks on the placed partition
early-trie: $(TRIE)/dplace/lpm_trie.def
	@test -f signoff/lpm_trie.toml || { echo "signoff/lpm_trie.toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/lpm_trie.toml --early $<

# Clock tree, routing and finishing of the partition follow from dplace/lpm_trie.odb


# Continuous integration: the partition flow through placement, with its checks
# in both modes

define trie_checks
$(TRIE)/ci/$(1).sha256: $(TRIE)/dplace/lpm_trie.odb FORCE
	@$$(STAMP) $$@ $$< flow/trie/ci_checks.tcl constraints/lpm_trie_$(1).sdc $$(TRIE_SETUP)

$(TRIE)/ci/$(1).log: $(TRIE)/ci/$(1).sha256
	$$(call stage,trie checks in $(1),$$@.run,env $$(TRIE_ENV) SDC=constraints/lpm_trie_$(1).sdc \
	  STAGE_IN=$(TRIE)/dplace/lpm_trie.odb REPORTS=$(TRIE)/ci/$(1) $$(call PNR_RUN,$(OTHER_THREADS)) \
	  flow/trie/ci_checks.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$$@.run)
	@mv $$@.run $$@
endef

$(foreach mode,func shift,$(eval $(call trie_checks,$(mode))))

ci-flow-trie:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(TRIE)/ci/func.log $(TRIE)/ci/shift.log check-floorplan-trie; \
	status=$$?; echo "-- ci-flow-trie took $$(( $$(date +%s) - start )) s"; exit $$status


# Top level

include flow/top/top.mk

# Tests
