# Top level flow, included by the Makefile after the partition

TOP := $(BUILD)/lpm_top
TOP_DESIGN := designs/lpm_top.json
TOP_FUNC_SDC := constraints/lpm_top_func.sdc
TOP_SHIFT_SDC := constraints/lpm_top_shift.sdc
TOP_MACRO_LEFS_KIT := $(KIT_LEF)/fakeram7_2048x39.lef
TOP_MACRO_LIBS_KIT := $(KIT_LIB)/fakeram7_2048x39.lib

# The top's own RTL: the design's files less those of the partition. The clock
# gate wrapper is used at both levels, so it stays in the top's list.
SHARED_RTL := rtl/lpm_clock_gate.sv
TOP_RTL = $(filter-out $(filter-out $(SHARED_RTL),$(TRIE_RTL)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# Partition views, built by the partition's own flow: its abstract, its slow
# and fast timing views and its GDS
TRIE_VIEW_LEF ?= $(TRIE)/views/lpm_trie.lef
TRIE_VIEW_LIB ?= $(TRIE)/views/lpm_trie_slow.lib
TRIE_VIEW_FAST_LIB ?= $(TRIE)/views/lpm_trie_fast.lib
TRIE_VIEW_GDS ?= $(TRIE)/final/lpm_trie.gds
TOP_TRIE_LEF = $(TRIE_VIEW_LEF)
TOP_TRIE_LIB = $(TRIE_VIEW_LIB)
TOP_TRIE_FAST_LIB = $(TRIE_VIEW_FAST_LIB)

TOP_MACRO_LEFS = $(TOP_MACRO_LEFS_KIT) $(TOP_TRIE_LEF)
TOP_MACRO_LIBS = $(TOP_MACRO_LIBS_KIT) $(TOP_TRIE_LIB)
TOP_SETUP = flow/top/settings.tcl flow/top/libraries.tcl flow/top/constraints.tcl flow/top/open.tcl $(TOP_FUNC_SDC) tools/tools.mk \
  flow/top/boundary_cells.tcl flow/top/boundary_flops.tsv \
  $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(SLOW_LIBS) $(TOP_MACRO_LIBS) "dont_use=$(DONT_USE)"

# Environment of every layout stage
TOP_ENV = PLATFORM_DIR=$(KIT) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(TOP_MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  FUNC_SDC=$(TOP_FUNC_SDC) DONT_USE="$(DONT_USE)"

# From the clock tree on, the fast corner is loaded too. The root array has a
# typical view only, which stands in both corners.
FAST_LIBS := $(call corner_libs,FF)
TOP_FAST_MACRO_LIBS = $(TOP_MACRO_LIBS_KIT) $(TOP_TRIE_FAST_LIB)
TOP_LATE_ENV = $(TOP_ENV) FAST_LIBS="$(FAST_LIBS)" FAST_MACRO_LIBS="$(TOP_FAST_MACRO_LIBS)" \
  LAYOUT_HOOKS=$(PNR_HOOKS) ECO_HOOKS=$(ECO_HOOKS) GUIDES=$(TOP)/recover/lpm_top.guide
TOP_LATE_SETUP = $(TOP_SETUP) flow/top/clock_arrival.tcl flow/top/report_clocks.tcl $(FAST_LIBS) $(TOP_FAST_MACRO_LIBS) \
  $(PNR_HOOKS) $(ECO_HOOKS)

.PHONY: synth-top floorplan-top place-top check-floorplan-top
synth-top: $(TOP)/synth/lpm_top.v
floorplan-top: $(TOP)/floorplan/lpm_top.odb $(TOP)/floorplan/power_sources.toml
place-top: $(TOP)/dplace/lpm_top.odb $(TOP)/dplace/lpm_top.png

# Synthesis at the slow corner, the partition kept as a block
$(TOP)/synth/inputs.sha256: $(TOP_TRIE_LIB) $(TOP_TRIE_FAST_LIB) $(TOP_TRIE_LEF) FORCE
	@$(STAMP) $@ $(TOP_DESIGN) $(TOP_RTL) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(SLOW_LIBS) $(TOP_MACRO_LIBS) "dont_use=$(SYNTH_DONT_USE)"

$(TOP)/synth/lpm_top.v: $(TOP)/synth/inputs.sha256
	@rm -rf $(TOP)/synth/stages
	$(call stage,top synthesis,$(TOP)/synth/synth.log,env SYNTH_TOP=lpm_top SYNTH_OUT=$@ \
	  SYNTH_REPORTS=$(TOP)/synth SYNTH_STAGES=$(TOP)/synth/stages SYNTH_THREADS=$(OTHER_THREADS) \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff $(SYNTH_RUN))
	$(call no_match,$(SYNTH_NO_MATCH),$(TOP)/synth/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TOP)/synth/synth.log

# Floorplan: outline and block places from the partition's abstract, held to
# the fixed ones, and pins from the pin table, then taps and grid
$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/lpm_top.v $(TOP_TRIE_LEF) $(TOP_TRIE_LIB) $(TOP_TRIE_FAST_LIB) FORCE
	@$(STAMP) $@ $< flow/top/floorplan.py flow/flowdata.py flow/top/pins.txt flow/top/floorplan.tcl \
	  flow/top/power_grid.tcl $(TOP_SETUP)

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

# Sign-off's drop analysis reads the bump points from a committed copy, which
# must match the floorplan's own
TOP_POWER_SOURCES := signoff/lpm_top.power.toml

.PHONY: power-sources-top check-power-sources-top
power-sources-top: $(TOP)/floorplan/power_sources.toml
	cp $< $(TOP_POWER_SOURCES)

check-power-sources-top: $(TOP)/floorplan/power_sources.toml
	@if ! cmp -s $< $(TOP_POWER_SOURCES); then \
	  echo "-- $(TOP_POWER_SOURCES) differs from the floorplan's bump points: run make power-sources-top"; exit 1; fi
	@echo "-- $(TOP_POWER_SOURCES) matches the floorplan's bump points"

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
$(eval $(call top_stage,gplace,scan,flow/top/global_place.tcl,$(LAYOUT_THREADS),flow/top/scan_stitch.tcl \
  flow/spare_cells.tcl flow/top/revision_field.tcl))
$(eval $(call top_stage,dplace,gplace,flow/top/detail_place.tcl,$(LAYOUT_THREADS),flow/top/report_timing.tcl))

# Clock and routing stages, with both corners loaded
define top_late_stage
$(TOP)/$(1)/inputs.sha256: $(TOP)/$(2)/lpm_top.odb FORCE
	@$$(STAMP) $$@ $$< $(3) $(5) $$(TOP_LATE_SETUP)

$(TOP)/$(1)/lpm_top.odb: $(TOP)/$(1)/inputs.sha256
	$$(call stage,top $(1),$(TOP)/$(1)/$(1).log,env $$(TOP_LATE_ENV) STAGE_IN=$(TOP)/$(2)/lpm_top.odb \
	  STAGE_ODB=$$@ STAGE_DEF=$$(@:.odb=.def) REPORTS=$(TOP)/$(1) $$(call PNR_RUN,$(4)) $(3))
	$$(call no_match,$$(PNR_NO_MATCH),$(TOP)/$(1)/$(1).log)

$(TOP)/$(1)/lpm_top.def: $(TOP)/$(1)/lpm_top.odb ;
endef

$(eval $(call top_late_stage,htree,dplace,flow/top/htree.tcl,$(OTHER_THREADS),))
$(eval $(call top_late_stage,cts,htree,flow/top/clock_tree.tcl,$(LAYOUT_THREADS),flow/top/report_timing.tcl))
$(eval $(call top_late_stage,groute,cts,flow/top/global_route.tcl,$(LAYOUT_THREADS),flow/top/report_timing.tcl))
# Power recovery between global and detailed routing, as in the partition. The
# top reads its mode's constraints from FUNC_SDC, so the shift session sets it
# to the shift file.
TOP_RECOVER_ENV = $(TOP_LATE_ENV) TYPICAL_LIBS="$(TYPICAL_LIBS)" RECOVER_LEVEL=top \
  RECOVER_FUNC_SDC=$(TOP_FUNC_SDC) RECOVER_ACTIVITY=$(RECOVER_ACTIVITY) REPORTS=$(TOP)/recover

$(TOP)/recover/inputs.sha256: $(TOP)/groute/lpm_top.odb FORCE
	@$(STAMP) $@ $< $(RECOVER_SCRIPTS) $(TOP_SHIFT_SDC) $(TYPICAL_LIBS) $(RECOVER_ACTIVITY) $(TOP_LATE_SETUP)

$(TOP)/recover/lpm_top.odb: $(TOP)/recover/inputs.sha256
	$(call stage,top recover power before,$(TOP)/recover/power_before.log,env $(TOP_RECOVER_ENV) \
	  RECOVER_STEP=power RECOVER_WHEN=before STAGE_IN=$(TOP)/groute/lpm_top.odb \
	  $(call PNR_RUN,$(OTHER_THREADS)) flow/recover.tcl)
	$(call stage,top recover func,$(TOP)/recover/func.log,env $(TOP_RECOVER_ENV) RECOVER_STEP=func \
	  RECOVER_MODE=func STAGE_IN=$(TOP)/groute/lpm_top.odb $(call PNR_RUN,$(LAYOUT_THREADS)) flow/recover.tcl)
	$(call stage,top recover shift,$(TOP)/recover/shift.log,env $(TOP_RECOVER_ENV) RECOVER_STEP=shift \
	  RECOVER_MODE=shift FUNC_SDC=$(TOP_SHIFT_SDC) STAGE_IN=$(TOP)/groute/lpm_top.odb STAGE_ODB=$@.new \
	  STAGE_DEF=$(@:.odb=.def) $(call PNR_RUN,$(LAYOUT_THREADS)) flow/recover.tcl)
	$(call stage,top recover report,$(TOP)/recover/report.log,env $(TOP_RECOVER_ENV) RECOVER_STEP=report \
	  RECOVER_MODE=func STAGE_IN=$@.new $(call PNR_RUN,$(OTHER_THREADS)) flow/recover.tcl)
	$(call stage,top recover power after,$(TOP)/recover/power_after.log,env $(TOP_RECOVER_ENV) \
	  RECOVER_STEP=power RECOVER_WHEN=after STAGE_IN=$@.new $(call PNR_RUN,$(OTHER_THREADS)) flow/recover.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TOP)/recover/*.log)
	@cat $(TOP)/recover/{power_before,func,shift,report,power_after}.rpt > $(TOP)/recover/recover.rpt
	@grep -E '^(power|timing|change .* total)' $(TOP)/recover/recover.rpt
	@mv $@.new $@

$(TOP)/recover/lpm_top.def: $(TOP)/recover/lpm_top.odb ;

$(eval $(call top_late_stage,droute,recover,flow/top/detail_route.tcl,$(LAYOUT_THREADS),\
  flow/top/report_timing.tcl $(TOP)/recover/lpm_top.guide))

# ECO on the routed top, as on the partition
$(TOP)/eco/inputs.sha256: $(TOP)/droute/lpm_top.odb FORCE
	@$(STAMP) $@ $< $(TOP)/droute/lpm_top.def $(ECO_SCRIPTS) $(TOP_SHIFT_SDC) $(SDC_HELPER) $(TOP_LATE_SETUP) \
	  "eco=$(ECO_HOLD_CELL) $(ECO_VT_ORDER)"

$(TOP)/eco/lpm_top.odb: $(TOP)/eco/inputs.sha256
	$(call stage,top eco,$(TOP)/eco/eco.log,env $(TOP_LATE_ENV) $(ECO_RUN) --level flow/top \
	  --input $(TOP)/droute/lpm_top.odb --input-def $(TOP)/droute/lpm_top.def --output $@ --output-def $(@:.odb=.def) \
	  --mode func=$(TOP_FUNC_SDC) --mode shift=$(TOP_SHIFT_SDC) --work $(TOP)/eco)
	$(call no_match,$(PNR_NO_MATCH),$(TOP)/eco/sessions/*.log)
	@tail -n 1 $(TOP)/eco/eco.log

$(TOP)/eco/lpm_top.def: $(TOP)/eco/lpm_top.odb ;

# Vt recovery on the routed top, as on the partition, with the typical corner
# loaded for the leakage at TT
TOP_VT_ENV = $(TOP_LATE_ENV) TYPICAL_LIBS="$(TYPICAL_LIBS)" \
  TYPICAL_MACRO_LIBS="$(TOP_MACRO_LIBS_KIT) $(TRIE)/views/lpm_trie_typical.lib" VT_LEVEL=flow/top

$(TOP)/vt/inputs.sha256: $(TOP)/eco/lpm_top.odb $(TRIE)/views/lpm_trie_typical.lib FORCE
	@$(STAMP) $@ $< $(TOP)/eco/lpm_top.def $(VT_SCRIPTS) checks/extract.tcl $(KIT)/rcx_patterns.rules \
	  $(TOP_SHIFT_SDC) $(TYPICAL_LIBS) $(TRIE)/views/lpm_trie_typical.lib $(TOP_LATE_SETUP)

$(TOP)/vt/lpm_top.odb: $(TOP)/vt/inputs.sha256
	$(call stage,top vt extraction,$(TOP)/vt/extract.log,env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$(TOP)/eco/lpm_top.def RC_RULES=$(KIT)/rcx_patterns.rules \
	  SPEF=$(TOP)/vt/lpm_top.spef $(call PNR_RUN,$(OTHER_THREADS)) checks/extract.tcl)
	$(call stage,top vt func,$(TOP)/vt/func.log,env $(TOP_VT_ENV) VT_MODE=func VT_DRY_RUN=0 \
	  STAGE_IN=$(TOP)/eco/lpm_top.odb VT_SPEF=$(TOP)/vt/lpm_top.spef SDC=$(TOP_FUNC_SDC) \
	  STAGE_ODB=$(TOP)/vt/func.odb REPORTS=$(TOP)/vt $(call PNR_RUN,$(OTHER_THREADS)) flow/vt_recovery.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TOP)/vt/func.log)
	$(call stage,top vt shift,$(TOP)/vt/shift.log,env $(TOP_VT_ENV) VT_MODE=shift VT_DRY_RUN=0 \
	  STAGE_IN=$(TOP)/vt/func.odb VT_SPEF=$(TOP)/vt/lpm_top.spef SDC=$(TOP_SHIFT_SDC) \
	  VT_SWAPS=$(TOP)/vt/swaps_func.tsv STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) REPORTS=$(TOP)/vt \
	  $(call PNR_RUN,$(OTHER_THREADS)) flow/vt_recovery.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TOP)/vt/shift.log)
	@rm -f $(TOP)/vt/func.odb
	@grep -h -A3 '^Leakage of the' $(TOP)/vt/vt_shift.txt

$(TOP)/vt/lpm_top.def: $(TOP)/vt/lpm_top.odb ;

# Dry run of the Vt recovery on the global route
.PHONY: vt-dry-top
vt-dry-top: $(TOP)/groute/lpm_top.odb
	$(call stage,top vt dry run,$(TOP)/vt_dry/func.log,env $(TOP_VT_ENV) VT_MODE=func VT_DRY_RUN=1 \
	  STAGE_IN=$< SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP)/vt_dry $(call PNR_RUN,$(OTHER_THREADS)) flow/vt_recovery.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TOP)/vt_dry/func.log)
	@cat $(TOP)/vt_dry/vt_func.txt

# Fill, the final netlist and the final report
$(eval $(call top_late_stage,final,vt,flow/top/finish.tcl,$(OTHER_THREADS),flow/top/report_timing.tcl))

$(TOP)/final/lpm_top.v: $(TOP)/final/lpm_top.odb ;
$(TOP)/groute/lpm_top.guide: $(TOP)/groute/lpm_top.odb ;

# Congestion picture from the global route's guides
$(TOP)/groute/congestion.sha256: $(TOP)/groute/lpm_top.guide FORCE
	@$(STAMP) $@ $< $(TOP)/groute/lpm_top.def flow/top/congestion.py

$(TOP)/groute/congestion.png: $(TOP)/groute/congestion.sha256
	$(call stage,top congestion picture,$(TOP)/groute/congestion.log,$(PYTHON) flow/top/congestion.py \
	  --guides $(TOP)/groute/lpm_top.guide --def $(TOP)/groute/lpm_top.def --out $@)
	@cat $(TOP)/groute/congestion.log
	@grep -E 'GRT-9038|^Total ' $(TOP)/groute/groute.log | tail -3

# GDS: the routed DEF with the kit's cells and the partition's own GDS. The
# root arrays have no layout and stay empty cells.
# top_gds STAGE
define top_gds
$(TOP)/$(1)/gds.sha256: $(TOP)/$(1)/lpm_top.def $(TRIE_VIEW_GDS) FORCE
	@$$(STAMP) $$@ $$< flow/top/merge_gds.py $$(KIT_LAYERS) $$(KIT_GDS) $$(TRIE_VIEW_GDS) $$(TECH_LEF) $$(CELL_LEFS) \
	  $$(TOP_MACRO_LEFS)

$(TOP)/$(1)/lpm_top.gds: $(TOP)/$(1)/gds.sha256
	$$(call stage,top GDS,$(TOP)/$(1)/gds.log,$$(KLAYOUT_PYTHON) flow/top/merge_gds.py --top lpm_top \
	  --def $(TOP)/$(1)/lpm_top.def --layers $$(KIT_LAYERS) --lef $$(TECH_LEF) $$(CELL_LEFS) $$(TOP_MACRO_LEFS) \
	  --cells $$(KIT_GDS) --blocks lpm_trie=$$(TRIE_VIEW_GDS) --empty $$(basename $$(notdir $$(TOP_MACRO_LEFS_KIT))) \
	  --out $$@)
	@cat $(TOP)/$(1)/gds.log
endef

$(eval $(call top_gds,final))

# Picture of the finished top
$(TOP)/final/picture.sha256: $(TOP)/final/lpm_top.def FORCE
	@$(STAMP) $@ $< flow/top/picture.tcl

$(TOP)/final/lpm_top.png: $(TOP)/final/picture.sha256
	$(call stage,top final picture,$(TOP)/final/picture.log,env QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  PICTURE_DEF=$(TOP)/final/lpm_top.def PICTURE_PNG=$@ PICTURE_WIDTH=2000 \
	  $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/top/picture.tcl)

# Picture of the revision field's tie pairs and readers at the ahb cluster,
# for runs/images
FIELD_PICTURE_AREA := 0.3 201.0 2.7 205.6

$(TOP)/final/field.png: $(TOP)/final/picture.sha256
	$(call stage,top field picture,$(TOP)/final/field_picture.log,env QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  PICTURE_DEF=$(TOP)/final/lpm_top.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  PICTURE_AREA="$(FIELD_PICTURE_AREA)" \
	  $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/top/picture.tcl)

.PHONY: field-picture
field-picture: $(TOP)/final/field.png
	convert $< -resize 700x runs/images/lpm_top_field.png

.PHONY: htree-top cts-top route-top finish-top
htree-top: $(TOP)/htree/lpm_top.odb
cts-top: $(TOP)/cts/lpm_top.odb
route-top: $(TOP)/droute/lpm_top.odb $(TOP)/groute/congestion.png
finish-top: $(TOP)/final/lpm_top.odb $(TOP)/final/lpm_top.gds $(TOP)/final/lpm_top.png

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

# Sign-off's timing and layout checks on the finished top. The deck checks
# take most of a run at the top and come later.
SIGNOFF_TOP_LAYOUT := $(BUILD)/signoff/lpm_top.back
TOP_SIGNOFF_CONFIG ?= signoff/lpm_top.toml

.PHONY: signoff-top-layout
signoff-top-layout: $(TOP)/final/lpm_top.def $(TOP)/final/lpm_top.gds check-power-sources-top
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) --only timing,layout -j $(LAYOUT_THREADS) --out $(SIGNOFF_TOP_LAYOUT) \
	  2>&1 | tee $(BUILD)/signoff/lpm_top.back.log

# Static drop of both levels with every block's current spread along its
# supply pins. Sign-off gives a block its power at one node, tied to the
# middle of each pin shape, which reads several times the drop of the grid
# itself. The partition is solved first, with its macros spread, and the top
# then takes each partition's total and current from that analysis. Cell
# powers are those of the last sign-off runs, and the layouts are read as they
# stand. The top is the one that the own checks read (CHECK_TOP_FINAL in
# checks/checks.mk).
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/lpm_top
TRIE_SIGNOFF_RUN ?= $(BUILD)/signoff/lpm_trie
TRIE_SPREAD_IR ?= $(TRIE)/spread_ir
TOP_SPREAD_IR ?= $(dir $(CHECK_TOP_FINAL))spread_ir
TOP_SPREAD_DEF ?= $(CHECK_TOP_FINAL)/lpm_top.def
TOP_SPREAD_LIMITS ?= signoff/lpm_top.limits.toml
SPREAD_IR_LIBERTY := $(firstword $(TYPICAL_LIBS))

# Shares of the requirements' 2.5% per rail: 0.5% in the partition and 2.0% at
# the top, as in each level's limits. The pictures show each share in red.
TOTAL_IR_DROP_PCT := 2.5
TRIE_IR_DROP_PCT := 0.5
TOP_IR_DROP_PCT := 2.0

# Macro powers in mW at 1.35 GHz, the specification's 1.2 GHz figures (6, 2
# and 8 mW) times 1.35/1.2. The locked limits keep the 1.2 GHz figures, and
# the sign-off command's power and ir checks take those alone.
SPREAD_MACRO_MW := fakeram_256x128=6.75 fakeram7_256x32=2.25 fakeram7_2048x39=9.0

.PHONY: spread-ir spread-ir-trie spread-ir-top
spread-ir: spread-ir-trie spread-ir-top

spread-ir-trie:
	@rm -f $(TRIE_SPREAD_IR)/*.csv
	$(PYTHON) flow/top/spread_ir.py inputs --instances $(TRIE_SIGNOFF_RUN)/power/instances.tsv \
	  --limits signoff/lpm_trie.limits.toml --settings flow/trie/settings.tcl --def $(TRIE)/final/lpm_trie.def \
	  --rc $(KIT)/setRC.tcl --liberty $(SPREAD_IR_LIBERTY) --macro-mw $(SPREAD_MACRO_MW) --out $(TRIE_SPREAD_IR)
	$(call stage,partition spread drop,$(TRIE_SPREAD_IR)/spread_ir.log,env TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TRIE_MACRO_LEFS)" DEF=$(TRIE)/final/lpm_trie.def \
	  RESULTS=$(TRIE_SPREAD_IR) $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/top/spread_ir.tcl)
	$(PYTHON) flow/top/spread_ir.py judge --results $(TRIE_SPREAD_IR) --level lpm_trie
	@for rail in VDD VSS; do $(PYTHON) flow/top/spread_ir.py map --results $(TRIE_SPREAD_IR) --rail $$rail \
	  --pixels-per-um 4 --full-scale $(TRIE_IR_DROP_PCT) --out $(TRIE_SPREAD_IR)/$$rail.png; done

spread-ir-top:
	@rm -f $(TOP_SPREAD_IR)/*.csv
	$(PYTHON) flow/top/spread_ir.py inputs --instances $(TOP_SIGNOFF_RUN)/power/instances.tsv \
	  --limits $(TOP_SPREAD_LIMITS) --settings flow/top/settings.tcl --def $(TOP_SPREAD_DEF) \
	  --rc $(KIT)/setRC.tcl --liberty $(SPREAD_IR_LIBERTY) --sources $(TOP_POWER_SOURCES) --macro-mw $(SPREAD_MACRO_MW) \
	  --block lpm_trie=$(TRIE_SPREAD_IR) --draw lpm_trie=$(TRIE_SPREAD_IR) --draw-settings flow/trie/settings.tcl \
	  --out $(TOP_SPREAD_IR)
	$(call stage,top spread drop,$(TOP_SPREAD_IR)/spread_ir.log,env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$(TOP_SPREAD_DEF) \
	  RESULTS=$(TOP_SPREAD_IR) $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/top/spread_ir.tcl)
	$(PYTHON) flow/top/spread_ir.py judge --results $(TOP_SPREAD_IR) --level lpm_top \
	  --add $(TRIE_SPREAD_IR) --total-limit $(TOTAL_IR_DROP_PCT)
	@for rail in VDD VSS; do $(PYTHON) flow/top/spread_ir.py map --results $(TOP_SPREAD_IR) --rail $$rail \
	  --pixels-per-um 2 --full-scale $(TOP_IR_DROP_PCT) --out $(TOP_SPREAD_IR)/$$rail.png; done

# H-tree rebuilt from the floorplan

include flow/top/htree.mk

# Drop report of both levels and its maps, for the hand-off
DROP_REPORT := runs/ir

.PHONY: drop-report
drop-report:
	$(PYTHON) flow/top/spread_ir.py report --top $(TOP_SPREAD_IR) --partition $(TRIE_SPREAD_IR) \
	  --sources $(TOP_POWER_SOURCES) --tool-version "$$($(OPENROAD) -version)" --total-limit $(TOTAL_IR_DROP_PCT) \
	  --out $(DROP_REPORT)/drop_report.txt
	@for rail in VDD VSS; do cp $(TOP_SPREAD_IR)/$$rail.png $(DROP_REPORT)/lpm_top_$$rail.png; \
	  cp $(TRIE_SPREAD_IR)/$$rail.png $(DROP_REPORT)/lpm_trie_$$rail.png; done


