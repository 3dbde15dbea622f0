# Standard-cell power breakdown of the routed layouts

# The breakdown reads the bench's activity where the idle-ratio check leaves
# it and makes none, since a netlist run takes about 25 minutes. Give the
# layout, the activity and the results folder to measure another layout
# with the same rules (make power-base does so for the release 2.2 base).
BREAKDOWN := $(TOP_CHECKS)/power_breakdown
BREAKDOWN_ACTIVITY ?= $(TOP_CHECKS)/power
BREAKDOWN_TRIE_NETLIST := $(TRIE_FINAL_NETLIST)
BREAKDOWN_TOP_NETLIST := $(TOP_FINAL_NETLIST)
BREAKDOWN_TRIE_SPEF := $(TRIE_SPEF)
BREAKDOWN_TOP_SPEF := $(TOP_FINAL_SPEF)
BREAKDOWN_NETLISTS = $(BREAKDOWN_TRIE_NETLIST) $(BREAKDOWN_TOP_NETLIST)
# The recover stage's record of the buffers that it put back, beside the top's
# final folder, as layout-targets reads it
BREAKDOWN_TOP_RESTORED = $(dir $(BREAKDOWN_TOP_NETLIST))../recover/restored.tsv
BREAKDOWN_WINDOWS := workload idle
BREAKDOWN_CORNERS := typical slow fast
BREAKDOWN_LIBS_typical = $(POWER_LIBS)
BREAKDOWN_LIBS_slow = $(SLOW_LIBS)
BREAKDOWN_LIBS_fast = $(FAST_LIBS)
BREAKDOWN_THREADS := 4
BREAKDOWN_LEAST_ANNOTATED_PCT := 95

# Setup guard of the Vt and sizing levers, and the slack bins of the report
BREAKDOWN_GUARD_PS := 10
BREAKDOWN_SLACK_BINS_PS := 25 50 100
BOUNDARY_FLOP_COUNT := 625
BREAKDOWN_ROOT_ARRAYS := 4

BREAKDOWN_TOP_SDC_func = $(TOP_FUNC_SDC)
BREAKDOWN_TOP_SDC_shift = $(TOP_SHIFT_SDC)
BREAKDOWN_TRIE_SDC_func = $(TRIE_FUNC_SDC)
BREAKDOWN_TRIE_SDC_shift = $(TRIE_SHIFT_SDC)
BREAKDOWN_TIMING := func_slow shift_slow func_fast
BREAKDOWN_FLAT_ENV = $(CHECK_LEF_ENV) MACRO_LIBS="$(CHECK_MACRO_LIBS)" TOP=lpm_top PARTITION=lpm_trie \
  PARTITION_COUNT=$(PARTITION_COPIES) TRIE_NETLIST=$(BREAKDOWN_TRIE_NETLIST) TOP_NETLIST=$(BREAKDOWN_TOP_NETLIST) \
  TOP_SPEF=$(BREAKDOWN_TOP_SPEF) TRIE_SPEF=$(BREAKDOWN_TRIE_SPEF)

# One power session for each corner and window: breakdown_power CORNER, WINDOW
define breakdown_power
$(BREAKDOWN)/power_$(1)_$(2)/inputs.sha256: $(BREAKDOWN_TRIE_SPEF) $(BREAKDOWN_TOP_SPEF) FORCE | power-breakdown-inputs
	@$$(STAMP) $$@ $(BREAKDOWN_ACTIVITY)/$(2).saif $$(BREAKDOWN_TRIE_SPEF) $$(BREAKDOWN_TOP_SPEF) $$(BREAKDOWN_NETLISTS) \
	  $$(TOP_FUNC_SDC) $$(SDC_HELPER) checks/power_breakdown.tcl checks/flat_design.tcl \
	  $$(BREAKDOWN_LIBS_$(1)) $$(CHECK_MACRO_LIBS) scope=$$(POWER_SCOPE) \
	  least=$$(BREAKDOWN_LEAST_ANNOTATED_PCT)

$(BREAKDOWN)/power_$(1)_$(2)/clock_pins.json: $(BREAKDOWN)/power_$(1)_$(2)/inputs.sha256
	@rm -f $$@
	$$(call stage,power breakdown $(1) $(2),$(BREAKDOWN)/power_$(1)_$(2)/session.log,env $$(BREAKDOWN_FLAT_ENV) \
	  CELL_LIBS="$$(BREAKDOWN_LIBS_$(1))" SDC=$$(TOP_FUNC_SDC) SAIF=$(BREAKDOWN_ACTIVITY)/$(2).saif \
	  SAIF_SCOPE=$$(POWER_SCOPE) CORNER=$(1) LEAST_ANNOTATED_PCT=$$(BREAKDOWN_LEAST_ANNOTATED_PCT) \
	  RESULTS=$(BREAKDOWN)/power_$(1)_$(2) $$(call PNR_RUN,$$(BREAKDOWN_THREADS)) checks/power_breakdown.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(BREAKDOWN)/power_$(1)_$(2)/session.log)
	@grep -h '^power-breakdown: ' $(BREAKDOWN)/power_$(1)_$(2)/session.log
	@test -s $$@ || { echo "power-breakdown: the $(1) $(2) session wrote no clock pin report, FAIL"; exit 1; }
endef

$(foreach corner,$(BREAKDOWN_CORNERS),$(foreach window,$(BREAKDOWN_WINDOWS),\
  $(eval $(call breakdown_power,$(corner),$(window)))))

# One timing session for each mode and corner: breakdown_timing MODE, CORNER, CELL LIBRARIES
define breakdown_timing
$(BREAKDOWN)/timing_$(1)_$(2)/inputs.sha256: $(BREAKDOWN_TRIE_SPEF) $(BREAKDOWN_TOP_SPEF) FORCE | power-breakdown-inputs
	@$$(STAMP) $$@ $$(BREAKDOWN_TRIE_SPEF) $$(BREAKDOWN_TOP_SPEF) $$(BREAKDOWN_NETLISTS) \
	  $$(BREAKDOWN_TOP_SDC_$(1)) $$(BREAKDOWN_TRIE_SDC_$(1)) $$(SDC_HELPER) checks/power_breakdown_timing.tcl \
	  checks/flat_timing.tcl checks/flat_design.tcl $(3) $$(CHECK_MACRO_LIBS)

$(BREAKDOWN)/timing_$(1)_$(2)/partition_clock.tsv: $(BREAKDOWN)/timing_$(1)_$(2)/inputs.sha256
	@rm -f $$@
	$$(call stage,power breakdown timing $(1) $(2),$(BREAKDOWN)/timing_$(1)_$(2)/session.log,env \
	  $$(BREAKDOWN_FLAT_ENV) CELL_LIBS="$(3)" SDC=$$(BREAKDOWN_TOP_SDC_$(1)) \
	  PARTITION_SDC=$$(BREAKDOWN_TRIE_SDC_$(1)) MODE=$(1) CORNER=$(2) RESULTS=$(BREAKDOWN)/timing_$(1)_$(2) \
	  $$(call PNR_RUN,$$(BREAKDOWN_THREADS)) checks/power_breakdown_timing.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(BREAKDOWN)/timing_$(1)_$(2)/session.log)
	@for file in $$@ $(BREAKDOWN)/timing_$(1)_$(2)/root_clock.tsv; do \
	  test -s $$$$file || { echo "power-breakdown: the $(1) $(2) timing session wrote no $$$$file, FAIL"; exit 1; }; \
	done
endef

$(eval $(call breakdown_timing,func,slow,$(SLOW_LIBS)))
$(eval $(call breakdown_timing,shift,slow,$(SLOW_LIBS)))
$(eval $(call breakdown_timing,func,fast,$(FAST_LIBS)))

BREAKDOWN_POWER_RESULTS := $(foreach corner,$(BREAKDOWN_CORNERS),$(foreach window,$(BREAKDOWN_WINDOWS),\
  $(BREAKDOWN)/power_$(corner)_$(window)/clock_pins.json))
BREAKDOWN_TIMING_RESULTS := $(BREAKDOWN_TIMING:%=$(BREAKDOWN)/timing_%/partition_clock.tsv)
BREAKDOWN_LAYOUT = build $(realpath $(BUILD))
BREAKDOWN_RUN = $(BREAKDOWN_LAYOUT), commit $(shell git rev-parse --short HEAD)$(if \
  $(shell git status --porcelain --untracked-files=no), with changes)

.PHONY: power-breakdown power-breakdown-inputs

# Check the libraries of every corner and the activity of every window
# before any session starts. Every session waits for this check, and the
# activity of each window must have been simulated on the netlists measured.
power-breakdown-inputs:
	@for corner in $(BREAKDOWN_CORNERS); do \
	  case $$corner in \
	    typical) libraries="$(BREAKDOWN_LIBS_typical)" ;; \
	    slow) libraries="$(BREAKDOWN_LIBS_slow)" ;; \
	    fast) libraries="$(BREAKDOWN_LIBS_fast)" ;; \
	    *) libraries="" ;; \
	  esac; \
	  if [ -z "$$libraries" ]; then echo "power-breakdown: no cell libraries for the $$corner corner, FAIL"; exit 1; fi; \
	  for library in $$libraries; do \
	    test -s $$library || { echo "power-breakdown: library $$library of the $$corner corner is missing, FAIL"; exit 1; }; \
	  done; \
	done
	@for window in $(BREAKDOWN_WINDOWS); do \
	  activity=$(BREAKDOWN_ACTIVITY)/$$window.saif; \
	  test -s $$activity || \
	    { echo "power-breakdown: activity $$activity of the $$window window is missing, FAIL"; exit 1; }; \
	  $(call activity_record,check,$(BREAKDOWN_ACTIVITY)/$$window.netlists,$(BREAKDOWN_NETLISTS),power-breakdown); \
	done
	@echo "power-breakdown: libraries of $(BREAKDOWN_CORNERS) and activity of $(BREAKDOWN_WINDOWS) found"

# Classify the cells and write the report
power-breakdown: $(BREAKDOWN_POWER_RESULTS) $(BREAKDOWN_TIMING_RESULTS)
	@$(PYTHON) checks/power_breakdown.py \
	  $(foreach corner,$(BREAKDOWN_CORNERS),$(foreach window,$(BREAKDOWN_WINDOWS),\
	    --power $(corner) $(window) $(BREAKDOWN)/power_$(corner)_$(window))) \
	  $(foreach session,$(BREAKDOWN_TIMING),--timing $(subst _, ,$(session)) $(BREAKDOWN)/timing_$(session)) \
	  --typical typical --liberty $(POWER_LIBS) --dont-use $(foreach pattern,$(DONT_USE),'$(pattern)') \
	  --boundary-flops flow/top/boundary_flops.tsv --boundary-count $(BOUNDARY_FLOP_COUNT) \
	  --partitions $(PARTITION_COPIES) --root-arrays $(BREAKDOWN_ROOT_ARRAYS) --period-ns $(CLOCK_PERIOD_NS) \
	  --guard-ps $(BREAKDOWN_GUARD_PS) \
	  --slack-bins-ps $(BREAKDOWN_SLACK_BINS_PS) --run "$(BREAKDOWN_RUN)" \
	  --inputs $(BREAKDOWN_NETLISTS) $(BREAKDOWN_TRIE_SPEF) $(BREAKDOWN_TOP_SPEF) \
	    $(BREAKDOWN_WINDOWS:%=$(BREAKDOWN_ACTIVITY)/%.saif) \
	  --restored top=$(BREAKDOWN_TOP_RESTORED) --out $(BREAKDOWN)/report.txt --figures $(BREAKDOWN)/figures.json
