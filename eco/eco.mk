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
