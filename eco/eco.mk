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
