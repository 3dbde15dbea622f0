# Revision field and metal changes of the top

# Partition files rebuilt from this checkout, against release 2.0's record.
# The partition's RTL and flow are those of release 2.0, so its layout and
# hand-off files must come out the same.
PARTITION_2_0_RECORD := eco/release_2.0.digests
PARTITION_2_0_FILES = lpm_trie/lpm_trie.gds=$(TRIE)/final/lpm_trie.gds lpm_trie/lpm_trie.def=$(TRIE)/final/lpm_trie.def \
  lpm_trie/lpm_trie.v=$(HANDOFF)/lpm_trie/lpm_trie.v lpm_trie/lpm_trie.lef=$(HANDOFF)/lpm_trie/lpm_trie.lef

.PHONY: partition-2.0-digests
partition-2.0-digests:
	@$(MAKE) --no-print-directory $(HANDOFF)/lpm_trie/lpm_trie.v $(HANDOFF)/lpm_trie/lpm_trie.lef
	$(PYTHON) checks/release_digest.py --record $(PARTITION_2_0_RECORD) $(PARTITION_2_0_FILES)

# Revision field on the routed top: each bit net on its own tie, M2 and
# below, with the other tie beside it, and the value that the wiring gives
FIELD_DEF ?= $(TOP)/final/lpm_top.def
FIELD_EXPECT ?= 0x2200
FIELD_REPORT ?= $(BUILD)/field/revision_field.txt

.PHONY: field-check
field-check:
	$(call need,$(FIELD_DEF))
	$(PYTHON) checks/revision_field.py --def $(FIELD_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --expect $(FIELD_EXPECT) \
	  --first 16 --last 31 --top-layer M2 --report $(FIELD_REPORT)

# Trial metal revision: bit 16 flipped on the routed base (0x2201). It is
# never released, so it has no views and stays out of make signoff.
TRIAL := $(BUILD)/lpm_top_trial
TRIAL_SRC := $(TRIAL)/src
TRIAL_FINAL := $(TRIAL)/final
TRIAL_CHANGE := eco/field_trial/flip_bit16.eco
TRIAL_PATCHES := $(sort $(wildcard eco/field_trial/*.patch))
TRIAL_LAYERS := M2-M2
TRIAL_EXPECT := 0x2201

$(TRIAL_FINAL)/inputs.sha256: $(TOP)/final/lpm_top.odb FORCE
	@$(STAMP) $@ $< flow/top/metal_eco.tcl flow/top/eco_patch.tcl flow/top/report_timing.tcl $(TRIAL_CHANGE) \
	  $(ECO_HOOKS) "eco_layers=$(TRIAL_LAYERS)" $(TOP_LATE_SETUP)

$(TRIAL_FINAL)/lpm_top.odb: $(TRIAL_FINAL)/inputs.sha256
	$(call stage,top field trial,$(TRIAL_FINAL)/final.log,env $(TOP_LATE_ENV) ECO_PATCH=$(TRIAL_CHANGE) \
	  ECO_HOOKS=$(ECO_HOOKS) ECO_LAYERS=$(TRIAL_LAYERS) STAGE_IN=$(TOP)/final/lpm_top.odb STAGE_ODB=$@ \
	  STAGE_DEF=$(@:.odb=.def) REPORTS=$(TRIAL_FINAL) $(call PNR_RUN,$(OTHER_THREADS)) flow/top/metal_eco.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TRIAL_FINAL)/final.log)
	@grep -E '^metal eco: (the router|[0-9]+ nets|net )' $(TRIAL_FINAL)/final.log

$(TRIAL_FINAL)/lpm_top.def $(TRIAL_FINAL)/lpm_top.v: $(TRIAL_FINAL)/lpm_top.odb ;

# Merge the trial's GDS as the base top's
$(TRIAL_FINAL)/gds.sha256: $(TRIAL_FINAL)/lpm_top.def $(TRIE_VIEW_GDS) FORCE
	@$(STAMP) $@ $< flow/top/merge_gds.py $(KIT_LAYERS) $(KIT_GDS) $(TRIE_VIEW_GDS) $(TECH_LEF) $(CELL_LEFS) \
	  $(TOP_MACRO_LEFS)

$(TRIAL_FINAL)/lpm_top.gds: $(TRIAL_FINAL)/gds.sha256
	$(call stage,top field trial GDS,$(TRIAL_FINAL)/gds.log,$(KLAYOUT_PYTHON) flow/top/merge_gds.py --top lpm_top \
	  --def $(TRIAL_FINAL)/lpm_top.def --layers $(KIT_LAYERS) --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --cells $(KIT_GDS) --blocks lpm_trie=$(TRIE_VIEW_GDS) --empty $(basename $(notdir $(TOP_MACRO_LEFS_KIT))) \
	  --out $@)
	@cat $(TRIAL_FINAL)/gds.log

.PHONY: field-trial
field-trial: $(TRIAL_FINAL)/lpm_top.odb $(TRIAL_FINAL)/lpm_top.gds

# Masks that the flip alters against the base GDS. Only M2 and V1 may change.
TRIAL_FIXED_LAYERS := M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8
TRIAL_MASK_REPORT ?= $(TRIAL)/masks.txt
TRIAL_START_GDS ?= $(TOP)/final/lpm_top.gds
TRIAL_START_DEF ?= $(TOP)/final/lpm_top.def

.PHONY: field-trial-masks
field-trial-masks:
	$(call need,$(TRIAL_START_GDS) $(TRIAL_FINAL)/lpm_top.gds)
	$(KLAYOUT_PYTHON) checks/mask_changes.py --start $(TRIAL_START_GDS) --final $(TRIAL_FINAL)/lpm_top.gds \
	  --top lpm_top --layer-names $(KIT_LAYERS) $(KIT)/KLayout/asap7.lyp --fixed $(TRIAL_FIXED_LAYERS) \
	  --threads $(CHECK_THREADS) --report $(TRIAL_MASK_REPORT)

# The command's frozen check of the trial against the base DEF
.PHONY: field-trial-frozen
field-trial-frozen:
	$(call need,$(TRIAL_START_DEF) $(TRIAL_FINAL)/lpm_top.def)
	$(SIGNOFF) run signoff/lpm_top_trial.toml --only frozen --out $(BUILD)/signoff/trial_frozen -j $(OTHER_THREADS)

# The field read from the trial's wiring
.PHONY: field-trial-check
field-trial-check:
	@$(MAKE) --no-print-directory field-check FIELD_DEF=$(TRIAL_FINAL)/lpm_top.def FIELD_EXPECT=$(TRIAL_EXPECT) \
	  FIELD_REPORT=$(TRIAL)/revision_field.txt

# Copy the RTL and apply the trial's patch to the copy, the reference of the
# trial's equivalence
$(TRIAL_SRC)/inputs.sha256: FORCE
	@$(STAMP) $@ $(TRIAL_PATCHES) $(shell find rtl -type f | LC_ALL=C sort)

$(TRIAL_SRC)/applied: $(TRIAL_SRC)/inputs.sha256
	@rm -rf $(TRIAL_SRC)/rtl
	@cp -r rtl $(TRIAL_SRC)/
	@for patch in $(TRIAL_PATCHES); do \
	  echo "-- field trial sources: applying $$patch"; \
	  patch -d $(TRIAL_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@touch $@

.PHONY: field-trial-sources
field-trial-sources: $(TRIAL_SRC)/applied
