# Checks of the metal change of release 1.2

.PHONY: mask-changes release-1.1-digests

# Masks changed between the layout of release 1.1 and the changed top. M8
# and M9 carry the supply grid, which the change must leave as it is.
MASK_START_GDS ?= $(TOP)/base/lpm_top.gds
MASK_FINAL_GDS ?= $(TOP)/final/lpm_top.gds
MASK_REPORT ?= runs/mask_changes.txt
MASK_FIXED_LAYERS ?= M8 V8 M9

mask-changes:
	$(call need,$(MASK_START_GDS) $(MASK_FINAL_GDS))
	$(KLAYOUT_PYTHON) checks/mask_changes.py --start $(MASK_START_GDS) --final $(MASK_FINAL_GDS) --top lpm_top \
	  --layer-names $(KIT_LAYERS) $(KIT)/KLayout/asap7.lyp --fixed $(MASK_FIXED_LAYERS) \
	  --threads $(CHECK_THREADS) --report $(MASK_REPORT)

# Files of release 1.1 that the change starts from, against their record
RELEASE_1_1_RECORD := eco/release_1.1.digests
RELEASE_1_1_FILES = lpm_top/lpm_top.gds=$(TOP)/base/lpm_top.gds lpm_top/lpm_top.def=$(TOP)/base/lpm_top.def \
  lpm_trie/lpm_trie.gds=$(TRIE)/final/lpm_trie.gds lpm_trie/lpm_trie.def=$(TRIE)/final/lpm_trie.def \
  lpm_trie/lpm_trie.lef=$(TRIE)/views/lpm_trie.lef \
  $(foreach corner,slow typical fast,lpm_trie/lpm_trie_$(corner).lib=$(TRIE)/views/lpm_trie_$(corner).lib)

release-1.1-digests:
	$(PYTHON) checks/release_digest.py --record $(RELEASE_1_1_RECORD) $(RELEASE_1_1_FILES)
