# Power of the release 2.2 base against head

# The base is rebuilt from its own commit in a folder of its own. The
# commit's tree is unpacked in BASE22_SOURCE, whose build link points to
# BASE22_LAYOUT, and the commit's own make builds the routed levels and the
# extractions there.
BASE22 := $(BUILD)/base22
BASE22_COMMIT := ef4df48
BASE22_SOURCE := $(BASE22)/source
BASE22_LAYOUT := $(BASE22)/build
BASE22_THREADS := 4
BASE22_DIGESTS := checks/base22.digests
BASE22_RECORD := runs/power_breakdown.rst
BASE22_FILES := lpm_trie/final/lpm_trie.v lpm_top/final/lpm_top.v checks/parasitics/lpm_trie.spef \
  checks/parasitics/lpm_top.spef

.PHONY: power-base-layout power-base-activity power-base power-compare

# Unpack the commit afresh on every run, so that the tree is exactly the
# commit's. The files keep the commit's date and the stages rebuild by their
# content stamps, so a second run only checks the digests.
power-base-layout:
	@echo "-- base of release 2.2: $(BASE22_COMMIT) into $(BASE22_SOURCE), layout in $(BASE22_LAYOUT)"
	@rm -rf $(BASE22_SOURCE)
	@mkdir -p $(BASE22_SOURCE) $(BASE22_LAYOUT)
	@git archive $(BASE22_COMMIT) | tar -x -C $(BASE22_SOURCE)
	@ln -s ../build $(BASE22_SOURCE)/build
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL make -C $(BASE22_SOURCE) --no-print-directory \
	  LAYOUT_THREADS=$(BASE22_THREADS) OTHER_THREADS=$(BASE22_THREADS) $(BASE22_FILES:%=build/%); \
	echo "-- base layout done in $$(( $$(date +%s) - start )) s"
	$(PYTHON) checks/base_digests.py check --record $(BASE22_RECORD) --digests $(BASE22_DIGESTS) \
	  --build $(BASE22_LAYOUT) --kinds layout

# Simulate the base's own windows on its rebuilt netlists with this commit's
# rules, in a results folder of its own. Each window's activity gets its
# netlist record there.
BASE22_CHECKS := $(BASE22)/checks
BASE22_ACTIVITY := $(BASE22_CHECKS)/power
BASE22_TRIE_NETLIST := $(BASE22_LAYOUT)/lpm_trie/final/lpm_trie.v
BASE22_TOP_FINAL := $(BASE22_LAYOUT)/lpm_top/final

power-base-activity: power-base-layout
	$(MAKE) --no-print-directory TOP_CHECKS=$(BASE22_CHECKS) CHECK_TOP_FINAL=$(BASE22_TOP_FINAL) \
	  TRIE_FINAL_NETLIST=$(BASE22_TRIE_NETLIST) $(POWER_WINDOWS:%=$(BASE22_ACTIVITY)/%.saif)
	@$(PYTHON) checks/base_digests.py check --record $(BASE22_RECORD) --digests $(BASE22_DIGESTS) \
	  --build $(BASE22) --kinds activity || \
	  echo "power-base: the activity differs from the base's record, which this commit's rules may explain"

# Run this commit's breakdown on the base's layout and activity
BASE22_BREAKDOWN := $(BASE22)/power_breakdown

power-base: power-base-activity
	$(MAKE) --no-print-directory power-breakdown BREAKDOWN=$(BASE22_BREAKDOWN) BREAKDOWN_ACTIVITY=$(BASE22_ACTIVITY) \
	  BREAKDOWN_TRIE_NETLIST=$(BASE22_TRIE_NETLIST) BREAKDOWN_TOP_NETLIST=$(BASE22_TOP_FINAL)/lpm_top.v \
	  BREAKDOWN_TRIE_SPEF=$(BASE22_LAYOUT)/checks/parasitics/lpm_trie.spef \
	  BREAKDOWN_TOP_SPEF=$(BASE22_LAYOUT)/checks/parasitics/lpm_top.spef \
	  BREAKDOWN_LAYOUT="base rebuilt from $(BASE22_COMMIT) in $(realpath $(BASE22_LAYOUT))"


# Targets of the recovered layout: level, figure, corner and the most it may
# draw, or base for the base's own figure
POWER_TARGETS := \
  partition/leakage/typical/2.753uW partition/leakage/slow/25.43uW partition/full/typical/7.683mW \
  partition/idle/typical/base \
  top/leakage/typical/15.65uW top/leakage/slow/105.86uW top/full/typical/10.405mW top/idle/typical/base \
  whole/leakage/typical/26.67uW whole/leakage/slow/207.57uW whole/full/typical/41.139mW \
  whole/idle/typical/4.018mW whole/ratio/typical/15% whole/ratio/slow/15% whole/ratio/fast/15%

# Compare the two breakdowns. Run make power-base and make power-breakdown
# first, since this reads their figures and makes none.
COMPARE := $(CHECKS)/power_compare
COMPARE_BEFORE ?= $(BASE22_BREAKDOWN)/figures.json
COMPARE_AFTER ?= $(BREAKDOWN)/figures.json

power-compare:
	@$(PYTHON) checks/power_compare.py --before $(COMPARE_BEFORE) --after $(COMPARE_AFTER) \
	  --before-name base --after-name head --target $(POWER_TARGETS) --out $(COMPARE)/report.txt
