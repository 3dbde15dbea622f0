# Metal revision 1 of the release 2.0 top (release 2.1)

ECO1 := $(BUILD)/lpm_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/revision_field/*.patch))
ECO1_COPIED := rtl tb model tests
ECO1_COPIED_FILES = $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco1-sources release-2.0-digests

# Copy the sources and apply the change's patches to the copies. The bench
# list is rewritten to name the copies.
$(ECO1_SRC)/inputs.sha256: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_COPIED_FILES)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests
	@cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO1_PATCHES); do \
	  echo "-- eco1 sources: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@sed 's|^|$(ECO1_SRC)/|' tb/bench.f > $(ECO1_SRC)/tb/bench.f
	@touch $@

eco1-sources: $(ECO1_SRC)/applied

# Release 2.0's files rebuilt from this checkout, against their record
RELEASE_2_0_RECORD := eco/release_2.0.digests
RELEASE_2_0_FILES = lpm_top/lpm_top.gds=$(TOP)/final/lpm_top.gds lpm_top/lpm_top.def=$(TOP)/final/lpm_top.def \
  lpm_top/lpm_top.v=$(HANDOFF)/lpm_top/lpm_top.v lpm_top/lpm_top.lef=$(HANDOFF)/lpm_top/lpm_top.lef \
  lpm_trie/lpm_trie.gds=$(TRIE)/final/lpm_trie.gds lpm_trie/lpm_trie.def=$(TRIE)/final/lpm_trie.def \
  lpm_trie/lpm_trie.v=$(HANDOFF)/lpm_trie/lpm_trie.v lpm_trie/lpm_trie.lef=$(HANDOFF)/lpm_trie/lpm_trie.lef

release-2.0-digests:
	$(PYTHON) checks/release_digest.py --record $(RELEASE_2_0_RECORD) $(RELEASE_2_0_FILES)

# Reach of every net that the change cuts or reads, measured on the 2.0
# layout before the masks are fixed, and the read data chains of the field
ECO1_CHANGE := eco/revision_field/metal.eco
ECO1_REACH_REPORT ?= runs/eco1_reach.txt
ECO1_BASE_DEF ?= $(TOP)/final/lpm_top.def

.PHONY: eco1-reach
eco1-reach:
	$(call need,$(ECO1_BASE_DEF) $(TRIE_ABSTRACT))
	$(PYTHON) checks/eco_reach.py --def $(ECO1_BASE_DEF) --change $(ECO1_CHANGE) --cluster ahb \
	  --bus ahb_hrdata --bits 31:16 --also net3202 _02761_ _02762_ _02765_ \
	  --lef $(CELL_LEFS) $(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT) --out $(ECO1_REACH_REPORT)

# Metal change on the routed 2.0 top: the spares and pins that the change
# file names, and the changed nets routed again on the layers below M5
ECO1_LAYERS := M2-M4
ECO1_FINAL := $(ECO1)/final

$(ECO1_FINAL)/inputs.sha256: $(TOP)/final/lpm_top.odb FORCE
	@$(STAMP) $@ $< flow/top/metal_eco.tcl flow/top/eco_patch.tcl flow/top/report_timing.tcl $(ECO1_CHANGE) \
	  $(ECO_HOOKS) "eco_layers=$(ECO1_LAYERS)" $(TOP_LATE_SETUP)

$(ECO1_FINAL)/lpm_top.odb: $(ECO1_FINAL)/inputs.sha256
	$(call stage,top metal revision 1,$(ECO1_FINAL)/final.log,env $(TOP_LATE_ENV) ECO_PATCH=$(ECO1_CHANGE) \
	  ECO_HOOKS=$(ECO_HOOKS) ECO_LAYERS=$(ECO1_LAYERS) STAGE_IN=$(TOP)/final/lpm_top.odb STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) \
	  REPORTS=$(ECO1_FINAL) $(call PNR_RUN,$(OTHER_THREADS)) flow/top/metal_eco.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(ECO1_FINAL)/final.log)
	@grep -E '^metal eco: (the router|[0-9]+ nets)' $(ECO1_FINAL)/final.log

$(ECO1_FINAL)/lpm_top.def $(ECO1_FINAL)/lpm_top.v: $(ECO1_FINAL)/lpm_top.odb ;

# GDS of the changed top, merged as the 2.0 top's
$(ECO1_FINAL)/gds.sha256: $(ECO1_FINAL)/lpm_top.def $(TRIE_VIEW_GDS) FORCE
	@$(STAMP) $@ $< flow/top/merge_gds.py $(KIT_LAYERS) $(KIT_GDS) $(TRIE_VIEW_GDS) $(TECH_LEF) $(CELL_LEFS) \
	  $(TOP_MACRO_LEFS)

$(ECO1_FINAL)/lpm_top.gds: $(ECO1_FINAL)/gds.sha256
	$(call stage,top revision 1 GDS,$(ECO1_FINAL)/gds.log,$(KLAYOUT_PYTHON) flow/top/merge_gds.py --top lpm_top \
	  --def $(ECO1_FINAL)/lpm_top.def --layers $(KIT_LAYERS) --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --cells $(KIT_GDS) --blocks lpm_trie=$(TRIE_VIEW_GDS) --empty $(basename $(notdir $(TOP_MACRO_LEFS_KIT))) \
	  --out $@)
	@cat $(ECO1_FINAL)/gds.log

# Picture of the changed top
$(ECO1_FINAL)/picture.sha256: $(ECO1_FINAL)/lpm_top.def FORCE
	@$(STAMP) $@ $< flow/top/picture.tcl

$(ECO1_FINAL)/lpm_top.png: $(ECO1_FINAL)/picture.sha256
	$(call stage,top revision 1 picture,$(ECO1_FINAL)/picture.log,env QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  PICTURE_DEF=$(ECO1_FINAL)/lpm_top.def PICTURE_PNG=$@ PICTURE_WIDTH=2000 \
	  $(OPENROAD) -exit -no_splash -threads $(OTHER_THREADS) flow/top/picture.tcl)

.PHONY: finish-eco1
finish-eco1: $(ECO1_FINAL)/lpm_top.odb $(ECO1_FINAL)/lpm_top.gds $(ECO1_FINAL)/lpm_top.png

# Synthesis of the patched RTL copy, as the 2.0 top is synthesized. Its
# netlist is the reference of the changed layout's equivalence.
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

$(ECO1)/synth/inputs.sha256: $(ECO1_SRC)/applied $(TOP_TRIE_LIB) $(TOP_TRIE_FAST_LIB) $(TOP_TRIE_LEF) FORCE
	@$(STAMP) $@ $(ECO1_RTL) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(SLOW_LIBS) $(TOP_MACRO_LIBS) "dont_use=$(SYNTH_DONT_USE)"

$(ECO1)/synth/lpm_top.v: $(ECO1)/synth/inputs.sha256
	@rm -rf $(ECO1)/synth/stages
	$(call stage,top revision 1 synthesis,$(ECO1)/synth/synth.log,env SYNTH_TOP=lpm_top SYNTH_OUT=$@ \
	  SYNTH_REPORTS=$(ECO1)/synth SYNTH_STAGES=$(ECO1)/synth/stages SYNTH_THREADS=$(OTHER_THREADS) \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff $(SYNTH_RUN))
	$(call no_match,$(SYNTH_NO_MATCH),$(ECO1)/synth/synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(ECO1)/synth/synth.log

.PHONY: synth-eco1
synth-eco1: $(ECO1)/synth/lpm_top.v

# The revision's configuration holds the 2.0 top's bump points itself, as it
# includes the locked limits alone: hold them to the generated file
ECO1_CONFIG ?= signoff/lpm_top_eco1.toml

.PHONY: check-power-sources-eco1
check-power-sources-eco1:
	@$(PYTHON) -c 'import sys, tomllib; \
	  read = lambda path: tomllib.load(open(path, "rb")).get("power", {}).get("sources"); \
	  base, revision = read("$(TOP_POWER_SOURCES)"), read("$(ECO1_CONFIG)"); \
	  same = base is not None and base == revision; \
	  print("-- $(ECO1_CONFIG) bump points", "equal" if same else "differ from", "$(TOP_POWER_SOURCES)"); \
	  sys.exit(0 if same else 1)'

# Masks that the change alters against the 2.0 GDS, and the nets that alter
# them on the two DEFs. The frozen layers are those above M4 and V3.
ECO1_FIXED_LAYERS := M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
ECO1_MASK_REPORT ?= runs/eco1_masks.txt
ECO1_NET_REPORT ?= runs/eco1_nets.txt
ECO1_START_GDS ?= $(TOP)/final/lpm_top.gds
ECO1_FINAL_GDS ?= $(ECO1_FINAL)/lpm_top.gds
ECO1_FINAL_DEF ?= $(ECO1_FINAL)/lpm_top.def

.PHONY: eco1-masks eco1-nets
eco1-masks:
	$(call need,$(ECO1_START_GDS) $(ECO1_FINAL_GDS))
	$(KLAYOUT_PYTHON) checks/mask_changes.py --start $(ECO1_START_GDS) --final $(ECO1_FINAL_GDS) --top lpm_top \
	  --layer-names $(KIT_LAYERS) $(KIT)/KLayout/asap7.lyp --fixed $(ECO1_FIXED_LAYERS) \
	  --threads $(CHECK_THREADS) --report $(ECO1_MASK_REPORT)

eco1-nets:
	$(call need,$(ECO1_BASE_DEF) $(ECO1_FINAL_DEF) $(TRIE_ABSTRACT))
	$(PYTHON) checks/net_changes.py --start $(ECO1_BASE_DEF) --final $(ECO1_FINAL_DEF) --change $(ECO1_CHANGE) \
	  --fixed $(ECO1_FIXED_LAYERS) --lef $(CELL_LEFS) $(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT) --report $(ECO1_NET_REPORT)

# Timing through the change's nets on the 2.0 top and the changed one, each
# corner and mode in a session of its own, on the parasitics that the sign-off
# command extracted from each layout's DEF
ECO1_PATHS := $(ECO1)/paths
ECO1_PATHS_REPORT ?= runs/eco1_paths.txt
ECO1_BASE_SIGNOFF_RUN ?= $(BUILD)/signoff/lpm_top
ECO1_SIGNOFF_RUN ?= $(BUILD)/signoff/lpm_top_eco1
ECO1_PATH_RUNS := $(foreach stage,base final,$(foreach corner,slow fast,$(foreach mode,func shift,$(stage)_$(corner)_$(mode))))
eco1_odb = $(if $(filter base,$(1)),$(TOP)/final/lpm_top.odb,$(ECO1_FINAL)/lpm_top.odb)
eco1_spef = $(if $(filter base,$(1)),$(ECO1_BASE_SIGNOFF_RUN),$(ECO1_SIGNOFF_RUN))/parasitics/SS.spef

# eco1_paths STAGE, CORNER, MODE
define eco1_paths
$(ECO1_PATHS)/$(1)_$(2)_$(3).tsv: $(call eco1_odb,$(1)) $(call eco1_spef,$(1)) flow/top/eco_paths.tcl \
  flow/top/eco_patch.tcl $(ECO1_CHANGE)
	$$(call stage,revision 1 paths $(1) $(2) $(3),$(ECO1_PATHS)/$(1)_$(2)_$(3).log,env $$(TOP_ENV) \
	  $(if $(filter fast,$(2)),SLOW_LIBS="$$(FAST_LIBS)" MACRO_LIBS="$$(TOP_FAST_MACRO_LIBS)") \
	  FUNC_SDC=constraints/lpm_top_$(3).sdc STAGE_IN=$(call eco1_odb,$(1)) SPEF=$(call eco1_spef,$(1)) \
	  ECO_PATCH=$$(ECO1_CHANGE) PATHS_OUT=$$@ $$(call PNR_RUN,$$(OTHER_THREADS)) flow/top/eco_paths.tcl)
endef

$(foreach stage,base final,$(foreach corner,slow fast,$(foreach mode,func shift,\
  $(eval $(call eco1_paths,$(stage),$(corner),$(mode))))))

.PHONY: eco1-paths
eco1-paths: $(ECO1_PATH_RUNS:%=$(ECO1_PATHS)/%.tsv) flow/top/eco_paths.py
	$(PYTHON) flow/top/eco_paths.py --runs $(ECO1_PATHS) --out $(ECO1_PATHS_REPORT)
	@cat $(ECO1_PATHS_REPORT)

# Picture of the ahb cluster: the changed nets' new wires in red and their
# removed 2.0 wires in blue, over the 2.0 wiring of every other net
ECO1_NETS := _02768_ ahb_hrdata[16] net387 revision_rdata16 revision_rdata16_old revision_rdata16_old_n revision_rdata29 \
  revision_rdata29_old_n spare_ahb_low
ECO1_PICTURE ?= runs/images/lpm_top_eco1_ahb_cluster.png

.PHONY: eco1-picture
eco1-picture:
	$(call need,$(ECO1_BASE_DEF) $(ECO1_FINAL_DEF) $(TRIE_ABSTRACT))
	$(KLAYOUT_PYTHON) flow/top/eco_picture.py --start $(ECO1_BASE_DEF) --final $(ECO1_FINAL_DEF) --cluster ahb \
	  --nets $(ECO1_NETS) --lef $(CELL_LEFS) $(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT) --width 900 --out $(ECO1_PICTURE)

# The revision's function checks in continuous integration, on the patched copies
.PHONY: ci-signoff-eco1
ci-signoff-eco1: eco1-sources
	$(SIGNOFF) run signoff/lpm_top_eco1.toml --only lock,design,bench -j $(OTHER_THREADS) \
	  --out $(BUILD)/signoff/lpm_top_eco1.function
