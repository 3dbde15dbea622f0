# Witherite-LPM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/equiv.mk
include tools/eco.mk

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
	@echo "make cts-trie | route-trie | finish-trie | views-trie | signoff-trie-layout"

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
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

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
  flow/trie/open.tcl $(TRIE_FUNC_SDC) $(SDC_HELPER) tools/tools.mk $(PNR_HOOKS) $(TRIE_KIT) "dont_use=$(DONT_USE)"

# Environment of every layout stage
TRIE_ENV = PLATFORM_DIR=$(KIT) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(TRIE_MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  TYPICAL_LIBS="$(TYPICAL_LIBS)" MACRO_LIBS="$(TRIE_MACRO_LIBS)" SDC=$(TRIE_FUNC_SDC) DONT_USE="$(DONT_USE)" \
  LAYOUT_HOOKS=$(PNR_HOOKS)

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

# Floorplan: the fixed outline, macro places from it and pins from the pin
# table, then taps and grid
$(TRIE)/floorplan/inputs.sha256: $(TRIE)/synth/lpm_trie.v FORCE
	@$(STAMP) $@ $< flow/floorplan.py flow/flowdata.py flow/trie/pins.txt flow/trie/floorplan.tcl \
	  flow/trie/power_grid.tcl $(TRIE_SETUP)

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
# trie_stage NAME, PREVIOUS, SCRIPT, THREADS, FURTHER INPUTS, FURTHER ENVIRONMENT
define trie_stage
$(TRIE)/$(1)/inputs.sha256: $(TRIE)/$(2)/lpm_trie.odb FORCE
	@$$(STAMP) $$@ $$< $(3) $(5) $$(TRIE_SETUP)

$(TRIE)/$(1)/lpm_trie.odb: $(TRIE)/$(1)/inputs.sha256
	$$(call stage,trie $(1),$(TRIE)/$(1)/$(1).log,env $$(TRIE_ENV) $(6) STAGE_IN=$(TRIE)/$(2)/lpm_trie.odb \
	  STAGE_ODB=$$@ STAGE_DEF=$$(@:.odb=.def) REPORTS=$(TRIE)/$(1) $$(call PNR_RUN,$(4)) $(3))
	$$(call no_match,$$(PNR_NO_MATCH),$(TRIE)/$(1)/$(1).log)

$(TRIE)/$(1)/lpm_trie.def: $(TRIE)/$(1)/lpm_trie.odb ;
endef

$(eval $(call trie_stage,scan,floorplan,flow/trie/scan_swap.tcl,$(OTHER_THREADS),))
$(eval $(call trie_stage,gplace,scan,flow/trie/global_place.tcl,$(LAYOUT_THREADS),flow/trie/scan_stitch.tcl \
  flow/spare_cells.tcl))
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

# From the clock tree on, every stage times and repairs the slow and the fast
# corner together, and the port budgets follow the tree
TRIE_CTS_ENV := CORNERS="slow fast"
TRIE_LATE_ENV := $(TRIE_CTS_ENV) CLOCK_TREE_BUILT=1
TRIE_LATE_INPUTS = flow/trie/report_timing.tcl $(FAST_LIBS) corners=slow+fast clock_tree_built=1

.PHONY: cts-trie route-trie finish-trie views-trie signoff-trie-layout
cts-trie: $(TRIE)/cts/lpm_trie.odb
route-trie: $(TRIE)/final/lpm_trie.odb $(TRIE)/groute/congestion.png $(TRIE)/final/lpm_trie.png
finish-trie: $(TRIE)/final/lpm_trie.gds

$(eval $(call trie_stage,cts,dplace,flow/trie/clock_tree.tcl,$(LAYOUT_THREADS),$(TRIE_LATE_INPUTS),$(TRIE_CTS_ENV)))
$(eval $(call trie_stage,groute,cts,flow/trie/global_route.tcl,$(LAYOUT_THREADS),$(TRIE_LATE_INPUTS),$(TRIE_LATE_ENV)))

# Power recovery between global and detailed routing: buffers removed and cells
# downsized where the guards of both modes allow. The func session chooses the
# changes, the shift session replays them, undoes what shift breaks and saves
# the stage, and the last sessions report func timing and the power before and
# after at the typical corner.
RECOVER_SCRIPTS := flow/recover.tcl flow/recovery_sets.tcl
# The stage takes a flat input activity, so that its choices follow from the
# sources alone. Its power figures only rank the changes; the breakdown
# measures the routed layouts with the bench's activity.
RECOVER_ACTIVITY :=
TRIE_RECOVER_ENV = $(TRIE_ENV) $(TRIE_LATE_ENV) RECOVER_LEVEL=trie RECOVER_FUNC_SDC=$(TRIE_FUNC_SDC) \
  RECOVER_ACTIVITY=$(RECOVER_ACTIVITY) REPORTS=$(TRIE)/recover

$(TRIE)/recover/inputs.sha256: $(TRIE)/groute/lpm_trie.odb FORCE
	@$(STAMP) $@ $< $(RECOVER_SCRIPTS) $(TRIE_SHIFT_SDC) $(TYPICAL_LIBS) $(RECOVER_ACTIVITY) $(TRIE_LATE_INPUTS) \
	  $(TRIE_SETUP)

$(TRIE)/recover/lpm_trie.odb: $(TRIE)/recover/inputs.sha256
	$(call stage,trie recover power before,$(TRIE)/recover/power_before.log,env $(TRIE_RECOVER_ENV) \
	  RECOVER_STEP=power RECOVER_WHEN=before STAGE_IN=$(TRIE)/groute/lpm_trie.odb \
	  $(call PNR_RUN,$(OTHER_THREADS)) flow/recover.tcl)
	$(call stage,trie recover func,$(TRIE)/recover/func.log,env $(TRIE_RECOVER_ENV) RECOVER_STEP=func \
	  RECOVER_MODE=func STAGE_IN=$(TRIE)/groute/lpm_trie.odb $(call PNR_RUN,$(LAYOUT_THREADS)) flow/recover.tcl)
	$(call stage,trie recover shift,$(TRIE)/recover/shift.log,env $(TRIE_RECOVER_ENV) RECOVER_STEP=shift \
	  RECOVER_MODE=shift SDC=$(TRIE_SHIFT_SDC) STAGE_IN=$(TRIE)/groute/lpm_trie.odb STAGE_ODB=$@.new \
	  STAGE_DEF=$(@:.odb=.def) $(call PNR_RUN,$(LAYOUT_THREADS)) flow/recover.tcl)
	$(call stage,trie recover report,$(TRIE)/recover/report.log,env $(TRIE_RECOVER_ENV) RECOVER_STEP=report \
	  RECOVER_MODE=func STAGE_IN=$@.new $(call PNR_RUN,$(OTHER_THREADS)) flow/recover.tcl)
	$(call stage,trie recover power after,$(TRIE)/recover/power_after.log,env $(TRIE_RECOVER_ENV) \
	  RECOVER_STEP=power RECOVER_WHEN=after STAGE_IN=$@.new $(call PNR_RUN,$(OTHER_THREADS)) flow/recover.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TRIE)/recover/*.log)
	@cat $(TRIE)/recover/{power_before,func,shift,report,power_after}.rpt > $(TRIE)/recover/recover.rpt
	@grep -E '^(power|timing|change .* total)' $(TRIE)/recover/recover.rpt
	@mv $@.new $@

$(TRIE)/recover/lpm_trie.def: $(TRIE)/recover/lpm_trie.odb ;

# The partition's detailed route reads global route directly: judged at global
# route, the stage saved 0.1% of the partition's power (runs/recovery_22.rst),
# so it runs only on demand there (make recover-trie).
.PHONY: recover-trie
recover-trie: $(TRIE)/recover/lpm_trie.odb

$(eval $(call trie_stage,droute,groute,flow/trie/detail_route.tcl,$(LAYOUT_THREADS),$(TRIE_LATE_INPUTS),$(TRIE_LATE_ENV)))

# ECO on the routed partition: the setup, hold and limit misses that routing
# left in either mode, mended by sizing and delay cells, with the changed nets
# routed again. It writes the routed database unchanged when nothing misses.
ECO_HOLD_CELL := BUFx2_ASAP7_75t_R
ECO_VT_ORDER := R L SL
ECO_SCRIPTS := flow/eco.py flow/flowdata.py flow/eco_timing.tcl flow/eco_apply.tcl checks/extract.tcl
ECO_RUN = $(PYTHON) flow/eco.py --layout "$(call PNR_RUN,$(OTHER_THREADS))" --hold-cell $(ECO_HOLD_CELL) \
  --vt-order $(ECO_VT_ORDER)

$(TRIE)/eco/inputs.sha256: $(TRIE)/droute/lpm_trie.odb FORCE
	@$(STAMP) $@ $< $(TRIE)/droute/lpm_trie.def $(ECO_SCRIPTS) $(TRIE_SHIFT_SDC) $(TRIE_LATE_INPUTS) $(TRIE_SETUP) \
	  "eco=$(ECO_HOLD_CELL) $(ECO_VT_ORDER)"

$(TRIE)/eco/lpm_trie.odb: $(TRIE)/eco/inputs.sha256
	$(call stage,trie eco,$(TRIE)/eco/eco.log,env $(TRIE_ENV) $(TRIE_LATE_ENV) $(ECO_RUN) --level flow/trie \
	  --input $(TRIE)/droute/lpm_trie.odb --input-def $(TRIE)/droute/lpm_trie.def --output $@ --output-def $(@:.odb=.def) \
	  --mode func=$(TRIE_FUNC_SDC) --mode shift=$(TRIE_SHIFT_SDC) --work $(TRIE)/eco)
	$(call no_match,$(PNR_NO_MATCH),$(TRIE)/eco/sessions/*.log)
	@tail -n 1 $(TRIE)/eco/eco.log

$(TRIE)/eco/lpm_trie.def: $(TRIE)/eco/lpm_trie.odb ;

# Vt recovery on the routed partition: cells swapped to a slower Vt of the
# same footprint until the leakage is 10% under its targets, timed on the
# sign-off extraction of the ECO's DEF. The func session swaps and the shift
# session takes back what the shift mode does not allow.
VT_SCRIPTS := flow/vt_recovery.tcl flow/recovery_sets.tcl
TRIE_VT_ENV = $(TRIE_ENV) $(TRIE_LATE_ENV) CORNERS="slow fast typical" VT_LEVEL=flow/trie

$(TRIE)/vt/inputs.sha256: $(TRIE)/eco/lpm_trie.odb FORCE
	@$(STAMP) $@ $< $(TRIE)/eco/lpm_trie.def $(VT_SCRIPTS) checks/extract.tcl $(KIT)/rcx_patterns.rules \
	  $(TRIE_SHIFT_SDC) $(TRIE_LATE_INPUTS) $(TYPICAL_LIBS) $(TRIE_SETUP)

$(TRIE)/vt/lpm_trie.odb: $(TRIE)/vt/inputs.sha256
	$(call stage,trie vt extraction,$(TRIE)/vt/extract.log,env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(TRIE_MACRO_LEFS)" DEF=$(TRIE)/eco/lpm_trie.def RC_RULES=$(KIT)/rcx_patterns.rules \
	  SPEF=$(TRIE)/vt/lpm_trie.spef $(call PNR_RUN,$(OTHER_THREADS)) checks/extract.tcl)
	$(call stage,trie vt func,$(TRIE)/vt/func.log,env $(TRIE_VT_ENV) VT_MODE=func VT_DRY_RUN=0 \
	  STAGE_IN=$(TRIE)/eco/lpm_trie.odb VT_SPEF=$(TRIE)/vt/lpm_trie.spef SDC=$(TRIE_FUNC_SDC) \
	  STAGE_ODB=$(TRIE)/vt/func.odb REPORTS=$(TRIE)/vt $(call PNR_RUN,$(OTHER_THREADS)) flow/vt_recovery.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TRIE)/vt/func.log)
	$(call stage,trie vt shift,$(TRIE)/vt/shift.log,env $(TRIE_VT_ENV) VT_MODE=shift VT_DRY_RUN=0 \
	  STAGE_IN=$(TRIE)/vt/func.odb VT_SPEF=$(TRIE)/vt/lpm_trie.spef SDC=$(TRIE_SHIFT_SDC) \
	  VT_SWAPS=$(TRIE)/vt/swaps_func.tsv STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) REPORTS=$(TRIE)/vt \
	  $(call PNR_RUN,$(OTHER_THREADS)) flow/vt_recovery.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TRIE)/vt/shift.log)
	@rm -f $(TRIE)/vt/func.odb
	@grep -h -A3 '^Leakage of the' $(TRIE)/vt/vt_shift.txt

$(TRIE)/vt/lpm_trie.def: $(TRIE)/vt/lpm_trie.odb ;

# Dry run of the Vt recovery on the global route, which reports what it would
# swap and the leakage it would reach on the global route's parasitics
.PHONY: vt-dry-trie
vt-dry-trie: $(TRIE)/groute/lpm_trie.odb
	$(call stage,trie vt dry run,$(TRIE)/vt_dry/func.log,env $(TRIE_VT_ENV) VT_MODE=func VT_DRY_RUN=1 \
	  STAGE_IN=$< SDC=$(TRIE_FUNC_SDC) REPORTS=$(TRIE)/vt_dry $(call PNR_RUN,$(OTHER_THREADS)) flow/vt_recovery.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TRIE)/vt_dry/func.log)
	@cat $(TRIE)/vt_dry/vt_func.txt

$(eval $(call trie_stage,final,vt,flow/trie/finish.tcl,$(LAYOUT_THREADS),$(TRIE_LATE_INPUTS),$(TRIE_LATE_ENV)))

$(TRIE)/final/lpm_trie.v: $(TRIE)/final/lpm_trie.odb ;

# Congestion picture of global routing. The layout tool draws none, so the
# picture tool routes the same placement again on the same layers.
$(TRIE)/groute/congestion.sha256: $(TRIE)/groute/lpm_trie.def FORCE
	@$(STAMP) $@ $< flow/trie/congestion.tcl flow/trie/settings.tcl

$(TRIE)/groute/congestion.png: $(TRIE)/groute/congestion.sha256
	$(call stage,trie congestion picture,$(TRIE)/groute/congestion.log,env QT_QPA_PLATFORM=offscreen \
	  $(TRIE_ENV) PICTURE_DEF=$(TRIE)/groute/lpm_trie.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/trie/congestion.tcl)
	@grep -E 'GRT-9011' $(TRIE)/groute/groute.log

# Picture of the finished layout
$(TRIE)/final/picture.sha256: $(TRIE)/final/lpm_trie.def FORCE
	@$(STAMP) $@ $< flow/trie/picture.tcl

$(TRIE)/final/lpm_trie.png: $(TRIE)/final/picture.sha256
	$(call stage,trie final picture,$(TRIE)/final/picture.log,env QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TRIE_MACRO_LEFS)" \
	  PICTURE_DEF=$(TRIE)/final/lpm_trie.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/trie/picture.tcl)

# GDS: the kit's cell layouts merged with the routed DEF, by the platform's layer
# map. The SRAM models have no layout and stay empty cells.
KIT_LAYERS := $(KIT)/KLayout/asap7.lyt
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON := $(PYTHON_EXE)

$(TRIE)/final/gds.sha256: $(TRIE)/final/lpm_trie.def FORCE
	@$(STAMP) $@ $< flow/gds.py $(KIT_LAYERS) $(KIT_GDS) $(TECH_LEF) $(CELL_LEFS) $(TRIE_MACRO_LEFS)

$(TRIE)/final/lpm_trie.gds: $(TRIE)/final/gds.sha256
	$(call stage,trie GDS,$(TRIE)/final/gds.log,$(KLAYOUT_PYTHON) flow/gds.py --top lpm_trie \
	  --def $(TRIE)/final/lpm_trie.def --layers $(KIT_LAYERS) --lef $(TECH_LEF) $(CELL_LEFS) $(TRIE_MACRO_LEFS) \
	  --gds $(KIT_GDS) --empty $(TRIE_MACROS) --out $@)
	@cat $(TRIE)/final/gds.log

# Views for the top: an abstract, and a timing view for each corner, each in a
# session with that corner alone. The views' constraints drop set_driving_cell,
# which would count the clock port's driver into every arc, and the case analysis
# on scan_en, so that the views keep the scan arcs that the shift mode times.
TRIE_VIEWS := $(TRIE)/views/lpm_trie.lef $(foreach corner,slow typical fast,$(TRIE)/views/lpm_trie_$(corner).lib)
TRIE_VIEW_SDC := $(TRIE)/views/lpm_trie_views.sdc
TRIE_VIEW_SPEF := $(TRIE)/views/lpm_trie.spef

views-trie: $(TRIE_VIEWS)

$(TRIE_VIEW_SDC): $(TRIE_FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v -E '^[[:space:]]*set_(driving_cell|case_analysis)' $< > $@

# Extract the routed DEF for the timing views
$(TRIE)/views/parasitics.sha256: $(TRIE)/final/lpm_trie.def FORCE
	@$(STAMP) $@ $< checks/extract.tcl $(KIT)/rcx_patterns.rules $(TECH_LEF) $(CELL_LEFS) $(TRIE_MACRO_LEFS)

$(TRIE_VIEW_SPEF): $(TRIE)/views/parasitics.sha256
	$(call stage,trie view parasitics,$(TRIE)/views/parasitics.log,env TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TRIE_MACRO_LEFS)" DEF=$(TRIE)/final/lpm_trie.def \
	  RC_RULES=$(KIT)/rcx_patterns.rules SPEF=$@ $(call PNR_RUN,$(OTHER_THREADS)) checks/extract.tcl)

$(TRIE)/views/inputs.sha256: $(TRIE)/final/lpm_trie.odb $(TRIE_VIEW_SDC) $(TRIE_VIEW_SPEF) FORCE
	@$(STAMP) $@ $< $(TRIE_VIEW_SDC) $(TRIE_VIEW_SPEF) flow/trie/abstract.tcl flow/trie/timing_view.tcl \
	  $(TRIE_SETUP) $(FAST_LIBS) $(TYPICAL_LIBS)

$(TRIE)/views/lpm_trie.lef: $(TRIE)/views/inputs.sha256
	$(call stage,trie abstract,$(TRIE)/views/abstract.log,env $(TRIE_ENV) STAGE_IN=$(TRIE)/final/lpm_trie.odb \
	  VIEW=$@ $(call PNR_RUN,$(OTHER_THREADS)) flow/trie/abstract.tcl)

$(TRIE)/views/lpm_trie_%.lib: $(TRIE)/views/inputs.sha256
	$(call stage,trie $* timing view,$(TRIE)/views/$*.log,env $(TRIE_ENV) CORNERS=$* CLOCK_TREE_BUILT=1 \
	  SDC=$(TRIE_VIEW_SDC) SPEF=$(TRIE_VIEW_SPEF) STAGE_IN=$(TRIE)/final/lpm_trie.odb VIEW=$@ \
	  $(call PNR_RUN,$(OTHER_THREADS)) flow/trie/timing_view.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TRIE)/views/$*.log)

# Sign-off's timing, layout and deck checks on the finished partition
SIGNOFF_TRIE_LAYOUT := $(BUILD)/signoff/lpm_trie.back

signoff-trie-layout: $(TRIE)/final/lpm_trie.def $(TRIE)/final/lpm_trie.gds
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/lpm_trie.toml --only timing,layout,decks -j 8 --out $(SIGNOFF_TRIE_LAYOUT) \
	  2>&1 | tee $(BUILD)/signoff/lpm_trie.back.log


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

include tests/tests.mk

# Partition digests, the revision field's check and metal changes of the top

include eco/eco.mk

# Own sign-off checks

include checks/checks.mk
include checks/power_breakdown.mk
include checks/gate_timing.mk
include checks/power_compare.mk
include flow/handoff.mk

# Early sign-off of both levels on their placed layouts

.PHONY: early-top ci-early
early-top: $(TOP)/dplace/lpm_top.def $(TRIE_VIEWS)
	$(SIGNOFF) run signoff/lpm_top.toml --early $(TOP)/dplace/lpm_top.def -j $(OTHER_THREADS)

ci-early: early-trie early-top

# Whole sign-off: both levels from their sources to GDS at 740 ps, the
# partition's views, the command on each level in turn, equivalence, the
# project's own checks and the reports under runs/, and the base of release
# 2.2 rebuilt from its commit beside it for the power comparison. Every step
# runs, and the target fails at the end if any failed.

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that
# moves the figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@status=0; mkdir -p $(BUILD); \
	echo "-- power-base in the background, log $(BUILD)/power_base.log"; \
	$(MAKE) --no-print-directory power-base > $(BUILD)/power_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory finish-trie views-trie route-trie finish-top route-top || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) -k --no-print-directory field-check || status=1; \
	$(SIGNOFF) run signoff/lpm_trie.toml -j $(LAYOUT_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/lpm_top.toml -j $(LAYOUT_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory pending-figures || status=1; \
	$(MAKE) -k --no-print-directory equivalence-trie-final equivalence-top-final || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory htree-report || status=1; \
	$(MAKE) -k --no-print-directory flat-report drop-report timing-excerpt over-partition-report gate-timing || status=1; \
	$(MAKE) -k --no-print-directory power-breakdown field-diff || status=1; \
	wait $$base || { tail -n 20 $(BUILD)/power_base.log; echo "-- power-base failed"; status=1; }; \
	grep -E '^(power-base|base-digests|power-breakdown: done)' $(BUILD)/power_base.log || true; \
	$(MAKE) --no-print-directory power-compare || status=1; \
	echo "-- make signoff: $$( [ $$status = 0 ] && echo all steps passed || echo some step failed )"; \
	exit $$status

# Further draws of sign-off's sampled DRC for a release review, each into a
# folder of its own, and the windows and verdicts of every draw with the
# whole runs' own
DRC_TRIE_SEEDS := 1 2 3
DRC_TOP_SEEDS := 1
DRC_TOP := lpm_top
DRC_DRAWS := runs/drc_draws.txt
DRC_DRAW_RUNS := $(DRC_TRIE_SEEDS:%=lpm_trie.drc%) $(DRC_TOP_SEEDS:%=$(DRC_TOP).drc%)

.PHONY: drc-draws $(DRC_DRAW_RUNS)
$(DRC_DRAW_RUNS):
	$(SIGNOFF) run signoff/$(word 1,$(subst ., ,$@)).toml --only drc --seed $(subst drc,,$(word 2,$(subst ., ,$@))) \
	  -j $(OTHER_THREADS) --out $(BUILD)/signoff/$@ | tail -n 4

drc-draws: $(DRC_DRAW_RUNS)
	$(KLAYOUT_PYTHON) checks/drc_draws.py --run lpm_trie:default:$(BUILD)/signoff/lpm_trie \
	  $(foreach seed,$(DRC_TRIE_SEEDS),--run lpm_trie:$(seed):$(BUILD)/signoff/lpm_trie.drc$(seed)) \
	  --run $(DRC_TOP):default:$(BUILD)/signoff/$(DRC_TOP) \
	  $(foreach seed,$(DRC_TOP_SEEDS),--run $(DRC_TOP):$(seed):$(BUILD)/signoff/$(DRC_TOP).drc$(seed)) --out $(DRC_DRAWS)

# Hold the pending reasons to the figures of the last whole run of each level,
# so that a release run never quotes an older layout
.PHONY: pending-figures
pending-figures:
	$(PYTHON) checks/pending_figures.py --pending signoff/pending --runs $(BUILD)/signoff

# Scale the routed top's picture down for the README, and the congestion map
# and routed pictures of both levels for runs/
.PHONY: doc-picture run-pictures
doc-picture: $(TOP)/final/lpm_top.png
	convert $< -resize 600x doc/images/lpm_top.png

run-pictures: $(TOP)/groute/congestion.png $(TOP)/final/lpm_top.png $(TRIE)/final/lpm_trie.png
	convert $(TOP)/groute/congestion.png -resize 1000x runs/images/lpm_top_congestion.png
	convert $(TOP)/final/lpm_top.png -resize 1000x runs/images/lpm_top_routed.png
	convert $(TRIE)/final/lpm_trie.png -resize 600x runs/images/lpm_trie_routed.png
