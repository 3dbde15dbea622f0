# Project checks beside sign-off

include tools/checks_tools.mk

# Every check reads the routed databases as they stand and rebuilds none of
# them, so no flow output is a prerequisite here. A missing input stops the
# check through its stamp or its own test.
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
PARTITION_NAMES := u_trie0 u_trie1 u_trie2 u_trie3
PARTITION_COPIES := $(words $(PARTITION_NAMES))

# Routed top and the testbench that the checks read. Give CHECK_TOP_FINAL or
# CHECK_BENCH to run the checks on damaged copies, with TOP_CHECKS set to a
# results folder of your own.
CHECK_TOP_FINAL ?= $(TOP)/final
CHECK_BENCH ?= tb
TOP_CHECKS := $(CHECKS)

TRIE_FINAL_DEF := $(TRIE)/final/lpm_trie.def
TRIE_FINAL_NETLIST := $(TRIE)/final/lpm_trie.v
TOP_FINAL_ODB := $(CHECK_TOP_FINAL)/lpm_top.odb
TOP_FINAL_DEF := $(CHECK_TOP_FINAL)/lpm_top.def
TOP_FINAL_NETLIST := $(CHECK_TOP_FINAL)/lpm_top.v
TOP_FINAL_SPEF := $(TOP_CHECKS)/parasitics/lpm_top.spef
# The recover stage's record of the buffers that it put back, beside the final
# stage's folder; a layout made without that stage has none
TOP_RESTORED ?= $(CHECK_TOP_FINAL)/../recover/restored.tsv
CHECK_MACRO_LEFS := $(TRIE_MACRO_LEFS) $(TOP_MACRO_LEFS_KIT)
CHECK_MACRO_LIBS := $(TRIE_MACRO_LIBS) $(TOP_MACRO_LIBS_KIT)
CHECK_LEF_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CHECK_MACRO_LEFS)"

.PHONY: own-checks flat-timing clock-targets layout-targets limit-margin spare-cells spare-reach scan-shift xprop \
  power-ratio boundary-flops floorplan-compare over-partition-wire

# Run every check, and fail if any fails. Each runs in a make of its own
# from the top-level makefile, so that one failure stops none of the others.
# view-timing is the hand-off's comparison of the partition views with flat
# timing (flow/handoff.mk).
OWN_CHECKS := flat-timing clock-targets layout-targets limit-margin spare-cells spare-reach scan-shift xprop power-ratio \
  spread-ir boundary-flops floorplan-compare over-partition-wire view-timing
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

own-checks:
	@echo "-- own checks of lpm_top in $(CHECK_TOP_FINAL), results in $(TOP_CHECKS)"
	@failed=""; for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	  echo "-- $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"


# Partition parasitics

# The partition's flow times its extraction without writing it, so it is
# extracted again here from the routed DEF.
TRIE_SPEF := $(CHECKS)/parasitics/lpm_trie.spef

$(CHECKS)/parasitics/inputs.sha256: FORCE
	@$(STAMP) $@ $(TRIE_FINAL_DEF) checks/extract.tcl $(KIT)/rcx_patterns.rules $(TECH_LEF) $(CELL_LEFS) $(TRIE_MACRO_LEFS)

$(TRIE_SPEF): $(CHECKS)/parasitics/inputs.sha256
	$(call stage,partition extraction,$(CHECKS)/parasitics/extract.log,env $(CHECK_LEF_ENV) \
	  DEF=$(TRIE_FINAL_DEF) RC_RULES=$(KIT)/rcx_patterns.rules SPEF=$@ \
	  $(call PNR_RUN,$(CHECK_THREADS)) checks/extract.tcl)

# The top's flow writes its SPEF from the database read back after routing,
# which has lost the router's patches, so the top is extracted here from its
# routed DEF as well.
$(TOP_CHECKS)/parasitics/top_inputs.sha256: FORCE
	@$(STAMP) $@ $(TOP_FINAL_DEF) checks/extract.tcl $(KIT)/rcx_patterns.rules $(TECH_LEF) $(CELL_LEFS) \
	  $(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT)

$(TOP_FINAL_SPEF): $(TOP_CHECKS)/parasitics/top_inputs.sha256
	$(call stage,top extraction,$(TOP_CHECKS)/parasitics/extract_top.log,env TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT)" DEF=$(TOP_FINAL_DEF) \
	  RC_RULES=$(KIT)/rcx_patterns.rules SPEF=$@ $(call PNR_RUN,$(CHECK_THREADS)) checks/extract.tcl)


# Flat timing

# One session for each mode and corner: flat_session MODE, CORNER, CELL LIBRARIES
define flat_session
$(TOP_CHECKS)/flat/$(1)_$(2)/inputs.sha256: $(TRIE_SPEF) $(TOP_FINAL_SPEF) FORCE
	@$$(STAMP) $$@ $(TRIE_SPEF) $$(TRIE_FINAL_NETLIST) $$(TOP_FINAL_NETLIST) $$(TOP_FINAL_SPEF) \
	  $$(CHECK_TOP_SDC_$(1)) $$(CHECK_TRIE_SDC_$(1)) $$(SDC_HELPER) checks/flat_timing.tcl $(3) $$(CHECK_MACRO_LIBS)

$(TOP_CHECKS)/flat/$(1)_$(2)/summary.txt: $(TOP_CHECKS)/flat/$(1)_$(2)/inputs.sha256
	@rm -f $$@
	$$(call stage,flat timing $(1) $(2),$(TOP_CHECKS)/flat/$(1)_$(2)/session.log,env $$(CHECK_LEF_ENV) \
	  CELL_LIBS="$(3)" MACRO_LIBS="$$(CHECK_MACRO_LIBS)" TOP=lpm_top PARTITION=lpm_trie \
	  PARTITION_COUNT=$$(PARTITION_COPIES) TRIE_NETLIST=$$(TRIE_FINAL_NETLIST) TOP_NETLIST=$$(TOP_FINAL_NETLIST) \
	  TOP_SPEF=$$(TOP_FINAL_SPEF) TRIE_SPEF=$(TRIE_SPEF) SDC=$$(CHECK_TOP_SDC_$(1)) \
	  PARTITION_SDC=$$(CHECK_TRIE_SDC_$(1)) MODE=$(1) CORNER=$(2) RESULTS=$(TOP_CHECKS)/flat/$(1)_$(2) \
	  $$(call PNR_RUN,$$(CHECK_THREADS)) checks/flat_timing.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(TOP_CHECKS)/flat/$(1)_$(2)/session.log)
	@test -s $$@ || { echo "-- flat timing $(1) $(2) wrote no summary"; exit 1; }
endef

CHECK_TOP_SDC_func = $(TOP_FUNC_SDC)
CHECK_TOP_SDC_shift = $(TOP_SHIFT_SDC)
CHECK_TRIE_SDC_func = $(TRIE_FUNC_SDC)
CHECK_TRIE_SDC_shift = $(TRIE_SHIFT_SDC)
FLAT_RESULTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(TOP_CHECKS)/flat/$(mode)_$(corner)))

$(foreach mode,$(CHECK_MODES),$(eval $(call flat_session,$(mode),slow,$(SLOW_LIBS))))
$(foreach mode,$(CHECK_MODES),$(eval $(call flat_session,$(mode),fast,$(FAST_LIBS))))

flat-timing: $(FLAT_RESULTS:%=%/summary.txt)
	$(PYTHON) checks/flat_timing.py --results $(FLAT_RESULTS) --min-slack-ps 0

# Worst paths of the same sessions for the hand-off
FLAT_REPORT := runs/flat_timing_report.txt

.PHONY: flat-report
flat-report: $(FLAT_RESULTS:%=%/summary.txt)
	$(PYTHON) checks/flat_report.py --results $(FLAT_RESULTS) --partitions $(PARTITION_COPIES) \
	  --inputs $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(TRIE_FINAL_NETLIST) $(TRIE_SPEF) \
	  $(foreach mode,$(CHECK_MODES),$(CHECK_TOP_SDC_$(mode)) $(CHECK_TRIE_SDC_$(mode))) --out $(FLAT_REPORT)

# Clock targets, from the same sessions
CLOCK_MAX_INSERTION_PS := 595
CLOCK_MAX_SKEW_PS := 100
CLOCK_MAX_TAP_SPREAD_PS := 25

clock-targets: $(FLAT_RESULTS:%=%/summary.txt)
	$(PYTHON) checks/clock_targets.py --results $(FLAT_RESULTS) --partitions $(PARTITION_COPIES) \
	  --max-insertion-ps $(CLOCK_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_MAX_SKEW_PS) \
	  --max-tap-spread-ps $(CLOCK_MAX_TAP_SPREAD_PS)


# Layout targets
PARTITION_UTILIZATION_PCT := 53
PARTITION_UTILIZATION_TOLERANCE_PCT := 1
MAX_CHANNEL_UM := 12
MAX_SLVT_PCT := 32
MAX_HOLD_AREA_PCT := 10
MIN_GATED_FLOPS_PCT := 90
TRIE_ABSTRACT := $(TRIE)/views/lpm_trie.lef
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT)

# Stop when an input of a check is missing
need = @for file in $(1); do test -s $$file || { echo "-- $$file is missing"; exit 1; }; done

layout-targets:
	$(call need,$(TRIE_FINAL_DEF) $(TOP_FINAL_DEF) $(TRIE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(TRIE_ABSTRACT))
	@$(PYTHON) checks/layout_targets.py --trie-def $(TRIE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --trie-netlist $(TRIE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) --lef $(CHECK_LEFS) \
	  --copies $(PARTITION_COPIES) --utilization $(PARTITION_UTILIZATION_PCT) \
	  --utilization-tolerance $(PARTITION_UTILIZATION_TOLERANCE_PCT) --max-channel-um $(MAX_CHANNEL_UM) \
	  --max-slvt-pct $(MAX_SLVT_PCT) --max-hold-area-pct $(MAX_HOLD_AREA_PCT) \
	  --min-gated-pct $(MIN_GATED_FLOPS_PCT) --restored top=$(TOP_RESTORED)


# Top flops at the partition boundary against the cells of release 1.2
boundary-flops:
	$(call need,$(TOP_FINAL_NETLIST))
	@$(PYTHON) checks/boundary_flops.py --netlist $(TOP_FINAL_NETLIST) --table flow/top/boundary_flops.tsv


# Outlines, pins and bump points against release 1.2's. The partition is read
# in the abstract that the top was built with and in the hand-off's, the top in
# the hand-off's (make handoff).
FLOORPLAN_REFERENCES := checks/release12
FLOORPLAN_TRIE_LEFS ?= $(TRIE_ABSTRACT) $(HANDOFF)/lpm_trie/lpm_trie.lef
FLOORPLAN_TOP_LEFS ?= $(HANDOFF)/lpm_top/lpm_top.lef
FLOORPLAN_BUMPS ?= $(TOP_POWER_SOURCES)

floorplan-compare:
	@$(PYTHON) checks/floorplan_compare.py \
	  $(foreach lef,$(FLOORPLAN_TRIE_LEFS),--abstract $(FLOORPLAN_REFERENCES)/lpm_trie.txt $(lef)) \
	  $(foreach lef,$(FLOORPLAN_TOP_LEFS),--abstract $(FLOORPLAN_REFERENCES)/lpm_top.txt $(lef)) \
	  $(foreach file,$(FLOORPLAN_BUMPS),--bumps $(FLOORPLAN_REFERENCES)/lpm_top_bumps.txt $(file))


# Spare cells of both routed levels against each level's settings. A metal
# change of the top names the spares that it takes and the pins that it moves
# in its own file, which the check reads beside the settings.
SPARE_TRIE_DEF ?= $(TRIE_FINAL_DEF)
SPARE_TOP_DEF ?= $(TOP_FINAL_DEF)
SPARE_TOP_PATCH ?=

spare-cells:
	$(call need,$(SPARE_TRIE_DEF) $(SPARE_TOP_DEF) $(SPARE_TOP_PATCH))
	@$(PYTHON) checks/spare_cells.py --level lpm_trie flow/trie/settings.tcl $(SPARE_TRIE_DEF) \
	  --level lpm_top flow/top/settings.tcl $(SPARE_TOP_DEF) $(SPARE_TOP_PATCH:%=--patch %) --lef $(CELL_LEFS)

# Signals that a fix in each cluster reads, on the lower layers within reach
SPARE_REACH_REPORT ?= runs/spare_reach.txt

spare-reach:
	$(call need,$(SPARE_TRIE_DEF) $(SPARE_TOP_DEF) $(TRIE_ABSTRACT))
	@mkdir -p $(dir $(SPARE_REACH_REPORT))
	@$(PYTHON) checks/spare_reach.py --level lpm_trie flow/trie/settings.tcl $(SPARE_TRIE_DEF) \
	  --level lpm_top flow/top/settings.tcl $(SPARE_TOP_DEF) --lef $(CELL_LEFS) $(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT) \
	  --out $(SPARE_REACH_REPORT)


# Netlist simulation models

# Combinational cells come from the kit's Verilog, flops from their Liberty
# functions and clock gates from checks/cell_models.py. The power runs take
# every cell from its Liberty function, because the simulator records no
# activity inside a model built of gate primitives alone.
KIT_CELL_MODELS := $(foreach group,AO OA INVBUF SIMPLE,$(KIT)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
SRAM_MODELS := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
SRAM_NAMES := $(basename $(notdir $(SRAM_MODELS)))
SIM_CHECK_THREADS := 4

# cell_models FOLDER, FURTHER OPTIONS
define cell_models
$(TOP_CHECKS)/$(1)/cells.sha256: FORCE
	@$$(STAMP) $$@ $$(TRIE_FINAL_NETLIST) $$(TOP_FINAL_NETLIST) checks/cell_models.py $$(TYPICAL_LIBS) $$(CELL_LEFS) $(2)

$(TOP_CHECKS)/$(1)/cells.v: $(TOP_CHECKS)/$(1)/cells.sha256
	@$$(PYTHON) checks/cell_models.py --netlist $$(TOP_FINAL_NETLIST) $$(TRIE_FINAL_NETLIST) $(if $(2),--kit-verilog $(2)) \
	  --liberty $$(TYPICAL_LIBS) --lef $$(CELL_LEFS) --modelled $$(SRAM_NAMES) --out $$@
endef

$(eval $(call cell_models,scan,$(KIT_CELL_MODELS)))
$(eval $(call cell_models,power,))


# Scan shift through every chain of the routed netlists. SCAN_ARGS passes
# plusargs to the testbench (+early_enable_drop breaks the scan_en rule).
SCAN_CHAINS := 11
SCAN_ARGS ?=

$(TOP_CHECKS)/scan/chains.sha256: FORCE
	@$(STAMP) $@ $(TRIE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(TRIE_ABSTRACT) checks/scan_chains.py checks/netlists.py

$(TOP_CHECKS)/scan/chains.svh: $(TOP_CHECKS)/scan/chains.sha256
	@$(PYTHON) checks/scan_chains.py --top-netlist $(TOP_FINAL_NETLIST) --trie-netlist $(TRIE_FINAL_NETLIST) \
	  --lef $(CELL_LEFS) $(CHECK_MACRO_LEFS) $(TRIE_ABSTRACT) --chains $(SCAN_CHAINS) --include $@

scan-shift: $(TOP_CHECKS)/scan/chains.svh $(TOP_CHECKS)/scan/cells.v
	@printf '%s\n' +incdir+$(TOP_CHECKS)/scan $(TOP_CHECKS)/scan/cells.v $(SRAM_MODELS) $(TRIE_FINAL_NETLIST) \
	  $(TOP_FINAL_NETLIST) checks/scan_tb.sv > $(TOP_CHECKS)/scan/files.f
	$(call stage,scan shift,$(TOP_CHECKS)/scan/shift.log,timeout 1800 $(call SIM_RUN,scan_tb,1,$(TOP_CHECKS)/scan/files.f) \
	  $(SIM_NETLIST) $(call SIM_THREADS,$(SIM_CHECK_THREADS)) $(SCAN_ARGS))
	@grep -E '^scan-shift: ' $(TOP_CHECKS)/scan/shift.log
	@grep -q '^scan-shift: differing bits 0 of [1-9][0-9]*, limit 0: PASS' $(TOP_CHECKS)/scan/shift.log
	@grep -q '^scan-shift: scan_en changed 0 times with a clock running, limit 0: PASS' $(TOP_CHECKS)/scan/shift.log
	@echo "scan-shift: PASS"


# Unknown control outputs after reset, from an all-X start, on the top's RTL
# and on the final netlists of both levels. The RTL is that of the
# testbench list.
XPROP_ARGS ?=
XPROP := $(TOP_CHECKS)/xprop
CHECK_BENCH_LIST = $(CHECK_BENCH)/bench.f

# xprop_run NAME, FILE LIST, FURTHER OPTIONS
define xprop_run
$(call stage,xprop on the $(1),$(XPROP)/$(1).log,timeout 600 $(call SIM_RUN,xprop_tb,1,$(2)) $(3) \
  $(call SIM_THREADS,$(SIM_CHECK_THREADS)) $(XPROP_ARGS))
@grep -E '^ *[0-9.]+ ns  xprop|^xprop: ' $(XPROP)/$(1).log
@grep -q '^xprop: unknown control outputs 0 in [1-9][0-9]* samples, limit 0: PASS' $(XPROP)/$(1).log
endef

xprop: $(TOP_CHECKS)/scan/cells.v
	$(call need,$(CHECK_BENCH_LIST) $(TRIE_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	@mkdir -p $(XPROP)
	@(grep -v -x -e '$(CHECK_BENCH)/lpm_tb.sv' -e '$(CHECK_BENCH)/lpm_enable_check.sv' $(CHECK_BENCH_LIST); \
	  echo checks/xprop_tb.sv) > $(XPROP)/rtl.f
	@printf '%s\n' $(TOP_CHECKS)/scan/cells.v $(SRAM_MODELS) $(TRIE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  checks/xprop_tb.sv > $(XPROP)/netlist.f
	$(call xprop_run,rtl,$(XPROP)/rtl.f,)
	$(call xprop_run,netlist,$(XPROP)/netlist.f,$(SIM_NETLIST))
	@echo "xprop: PASS"


# Idle and full-load standard-cell power from the bench's runs on the routed
# netlists, at the typical corner
POWER_WINDOWS := workload idle
MAX_IDLE_POWER_PCT := 15
LEAST_ANNOTATED_PCT := 95
POWER_LIBS := $(TYPICAL_LIBS)
POWER_SCOPE := lpm_tb/dut
POWER_CLOCK := clk

# The runs take the testbench and the SRAM models beside it
# The register enable check reads the RTL's own registers, so it stays out of
# the netlist runs
RTL_ONLY_BENCH_FILES := $(CHECK_BENCH)/lpm_enable_check.sv
CHECK_BENCH_FILES = $(filter-out $(RTL_ONLY_BENCH_FILES),$(shell cat $(CHECK_BENCH_LIST)))
CHECK_SRAM_MODELS = $(SRAM_NAMES:%=$(CHECK_BENCH)/models/%.sv)

$(TOP_CHECKS)/power/bench.sha256: $(TOP_CHECKS)/power/cells.v FORCE
	$(call need,$(CHECK_BENCH_LIST))
	@$(STAMP) $@ $< $(CHECK_SRAM_MODELS) $(TRIE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(CHECK_BENCH_LIST) \
	  $(CHECK_BENCH_FILES)

$(TOP_CHECKS)/power/files.f: $(TOP_CHECKS)/power/bench.sha256
	@printf '%s\n' $(TOP_CHECKS)/power/cells.v $(CHECK_SRAM_MODELS) $(TRIE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  $(POWER_BENCH_SOURCES) > $@

# Record of the netlists and bench files that a window's activity comes
# from, written beside it, and the check that the measured netlists are
# those. Activity of an earlier layout can annotate over 95% of the pins of
# a new one, since most names carry over, and its date says nothing.
POWER_BENCH_SOURCES = $(filter $(CHECK_BENCH)/%.sv,$(filter-out $(CHECK_BENCH)/models/%,$(CHECK_BENCH_FILES)))
POWER_BENCH_RECORDED = $(CHECK_SRAM_MODELS) $(POWER_BENCH_SOURCES)
POWER_NETLISTS = $(TRIE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
activity_record = $(PYTHON) checks/activity_record.py $(1) --record $(2) --netlist $(3) --bench $(POWER_BENCH_RECORDED) \
  --prefix $(4)

# Run the whole test for its verdict and its window, then again to the end of
# the window with the activity written from its start
$(TOP_CHECKS)/power/%.log: $(TOP_CHECKS)/power/files.f
	$(call stage,netlist run $*,$@.run,timeout 1800 $(call SIM_RUN,lpm_tb,1,$<) $(SIM_NETLIST) \
	  $(call SIM_THREADS,$(SIM_CHECK_THREADS)) +test=$* +period_ns=$(CLOCK_PERIOD_NS))
	@$(PYTHON) checks/bench_window.py $@.run $* > /dev/null
	@grep -E '^FIGURE $*_|^BENCH' $@.run
	@mv $@.run $@

$(TOP_CHECKS)/power/%.saif: $(TOP_CHECKS)/power/%.log
	@rm -f $@ $@.run $(TOP_CHECKS)/power/$*.status $(TOP_CHECKS)/power/$*.netlists
	@$(call activity_record,write,$(TOP_CHECKS)/power/$*.netlists.run,$(POWER_NETLISTS),power-ratio)
	@window=$$($(PYTHON) checks/bench_window.py $< $*) || exit 1; set -- $$window; \
	echo "-- activity of $* from $$1 to $$2 ps"; \
	start=$$(date +%s); \
	timeout 3600 $(call SIM_RUN,lpm_tb,1,$(TOP_CHECKS)/power/files.f) $(SIM_NETLIST) \
	  $(call SIM_THREADS,$(SIM_CHECK_THREADS)) +test=$* +period_ns=$(CLOCK_PERIOD_NS) \
	  $(call SIM_ACTIVITY,$@.run,lpm_tb.dut,$$1,$$2,$(TOP_CHECKS)/power/$*.status) > $(TOP_CHECKS)/power/$*_activity.log 2>&1 || :; \
	if ! $(call SIM_STOPPED_AT,$(TOP_CHECKS)/power/$*.status,$$2) || grep -q 'BENCH FAIL' $(TOP_CHECKS)/power/$*_activity.log; then \
	  tail -n 20 $(TOP_CHECKS)/power/$*_activity.log; echo "-- activity run of $* did not reach $$2 ps cleanly"; exit 1; fi; \
	echo "-- activity of $* done in $$(( $$(date +%s) - start )) s, log $(TOP_CHECKS)/power/$*_activity.log"
	@test -s $@.run || { echo "-- the activity run of $* wrote no activity"; exit 1; }
	@mv $@.run $@
	@mv $(TOP_CHECKS)/power/$*.netlists.run $(TOP_CHECKS)/power/$*.netlists
	@cat $(TOP_CHECKS)/power/$*.netlists

$(TOP_CHECKS)/power/session.sha256: $(TOP_FINAL_SPEF) FORCE
	@$(STAMP) $@ $(TOP_FINAL_SPEF) $(TOP_FUNC_SDC) $(SDC_HELPER) checks/power.tcl checks/flat_design.tcl $(POWER_LIBS) \
	  $(CHECK_MACRO_LIBS) scope=$(POWER_SCOPE) clock=$(POWER_CLOCK)

$(TOP_CHECKS)/power/%/power.json: $(TOP_CHECKS)/power/%.saif $(TRIE_SPEF) $(TOP_CHECKS)/power/session.sha256
	@rm -f $@
	@$(call activity_record,check,$(TOP_CHECKS)/power/$*.netlists,$(POWER_NETLISTS),power-ratio)
	$(call stage,power of $*,$(TOP_CHECKS)/power/$*/power.log,env $(CHECK_LEF_ENV) CELL_LIBS="$(POWER_LIBS)" \
	  MACRO_LIBS="$(CHECK_MACRO_LIBS)" TOP=lpm_top PARTITION=lpm_trie PARTITION_COUNT=$(PARTITION_COPIES) \
	  TRIE_NETLIST=$(TRIE_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
	  TRIE_SPEF=$(TRIE_SPEF) SDC=$(TOP_FUNC_SDC) SAIF=$< SAIF_SCOPE=$(POWER_SCOPE) POWER_CLOCK=$(POWER_CLOCK) \
	  RESULTS=$(TOP_CHECKS)/power/$* \
	  $(call PNR_RUN,$(CHECK_THREADS)) checks/power.tcl)
	$(call no_match,$(PNR_NO_MATCH),$(TOP_CHECKS)/power/$*/power.log)
	@test -s $@ || { echo "-- the power session of $* wrote no report"; exit 1; }

.PRECIOUS: $(TOP_CHECKS)/power/%.log $(TOP_CHECKS)/power/%.saif $(TOP_CHECKS)/power/%/power.json

power-ratio: $(POWER_WINDOWS:%=$(TOP_CHECKS)/power/%/power.json)
	$(PYTHON) checks/power_ratio.py --workload $(TOP_CHECKS)/power/workload --idle $(TOP_CHECKS)/power/idle \
	  --max-ratio-pct $(MAX_IDLE_POWER_PCT) --least-annotated-pct $(LEAST_ANNOTATED_PCT) \
	  --clock $(POWER_CLOCK) --period-ns $(CLOCK_PERIOD_NS) --scope $(POWER_SCOPE)


# Worst paths of each level's last whole sign-off run, for runs/signoff/
.PHONY: timing-excerpt
timing-excerpt:
	$(PYTHON) checks/timing_excerpt.py --run $(BUILD)/signoff/lpm_trie --level lpm_trie --out runs/signoff/lpm_trie_paths.txt
	$(PYTHON) checks/timing_excerpt.py --run $(BUILD)/signoff/lpm_top --level lpm_top --out runs/signoff/lpm_top_paths.txt


# Slew and load margin

# The routed layouts keep every slew and load within LIMIT_SHARE of its own
# limit at both corners and in both modes, for the load that the top's wires
# and straps add over the partition. A pin above the share fails the check.
LIMIT_SHARE := 0.9

# Measure one level in one mode: limit_run LEVEL, DATABASE, SPEF (empty: extract), SDC, MODE, ENVIRONMENT
define limit_run
$(call stage,limits $(1) $(5),$(TOP_CHECKS)/limits/$(1)_$(5).log,env $(6) SDC=$(4) LIMIT_LEVEL=flow/$(1) \
  STAGE_IN=$(2) LIMIT_SPEF=$(3) LIMIT_MODE=$(5) LIMIT_SHARE=$(LIMIT_SHARE) \
  LIMIT_REPORT=$(TOP_CHECKS)/limits/$(1)_$(5).tsv $(call PNR_RUN,$(CHECK_THREADS)) flow/limit_report.tcl)
endef

limit-margin: $(TOP_FINAL_SPEF)
	$(call need,$(TRIE)/final/lpm_trie.odb $(TOP_FINAL_ODB))
	@rm -rf $(TOP_CHECKS)/limits
	$(call limit_run,trie,$(TRIE)/final/lpm_trie.odb,,$(TRIE_FUNC_SDC),func,$(TRIE_ENV) $(TRIE_LATE_ENV))
	$(call limit_run,trie,$(TRIE)/final/lpm_trie.odb,,$(TRIE_SHIFT_SDC),shift,$(TRIE_ENV) $(TRIE_LATE_ENV))
	$(call limit_run,top,$(TOP_FINAL_ODB),$(TOP_FINAL_SPEF),$(TOP_FUNC_SDC),func,$(TOP_LATE_ENV))
	$(call limit_run,top,$(TOP_FINAL_ODB),$(TOP_FINAL_SPEF),$(TOP_SHIFT_SDC),shift,$(TOP_LATE_ENV))
	@lines=$$(cat $(TOP_CHECKS)/limits/*.log | grep -c '^limits: .* worst ' || true); \
	if [ "$$lines" -ne 16 ]; then echo "limit-margin: $$lines of 16 worst-pin lines read, FAIL"; exit 1; fi
	@grep -h '^limits: .* worst ' $(TOP_CHECKS)/limits/*.log | sed 's/^limits:/limit-margin:/'
	@if grep -h '^limits: .* worst ' $(TOP_CHECKS)/limits/*.log | grep -qv ' 0 pins over '; then \
	  echo "limit-margin: pins above $(LIMIT_SHARE) of their limit, FAIL"; exit 1; fi
	@echo "limit-margin: every slew and load within $(LIMIT_SHARE) of its limit, PASS"

# Top wiring over the partitions

# The report reads the routed top and partition as they stand. The partition
# is then extracted twice more, once with the top's supply pads on M6 and M7
# over it and once with all the top's supply metal over it (M6 to M9), in
# each case those of all four copies together, and timed at the slow corner
# on each set of parasitics.
OVER := $(TOP_CHECKS)/over_partition
OVER_PARTITION_DEF ?= $(TOP_FINAL_DEF)
OVER_PARTITION_RUN ?= $(realpath $(dir $(OVER_PARTITION_DEF)))
OVER_PARTITION_REPORT ?= runs/over_partition.txt
OVER_TIMING_ENV = $(CHECK_LEF_ENV) CELL_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(TRIE_MACRO_LIBS)" DESIGN=lpm_trie \
  NETLIST=$(TRIE_FINAL_NETLIST) SDC=$(TRIE_FUNC_SDC)

# over_timing NAME, PARASITICS
define over_timing
$(call stage,partition timing $(1),$(OVER)/$(1)/session.log,env $(OVER_TIMING_ENV) SPEF=$(2) \
  RESULTS=$(OVER)/$(1) $(call PNR_RUN,$(CHECK_THREADS)) checks/over_partition_timing.tcl)
$(call no_match,$(PNR_NO_MATCH),$(OVER)/$(1)/session.log)
endef

# over_extraction NAME
define over_extraction
$(call stage,partition extraction with the top's $(1),$(OVER)/$(1).log,env $(CHECK_LEF_ENV) \
  DEF=$(OVER)/lpm_trie_$(1).def RC_RULES=$(KIT)/rcx_patterns.rules SPEF=$(OVER)/lpm_trie_$(1).spef \
  $(call PNR_RUN,$(CHECK_THREADS)) checks/extract.tcl)
endef

.PHONY: over-partition-report
over-partition-report: $(TRIE_SPEF)
	$(call need,$(OVER_PARTITION_DEF) $(TRIE_FINAL_DEF) $(TRIE_FINAL_NETLIST) $(TRIE_ABSTRACT))
	@rm -rf $(OVER)
	@mkdir -p $(OVER)
	$(PYTHON) checks/over_partition.py wiring --top-def $(OVER_PARTITION_DEF) --partition-def $(TRIE_FINAL_DEF) \
	  --partition-lef $(TRIE_ABSTRACT) --run "$(OVER_PARTITION_RUN)" --pads-def $(OVER)/lpm_trie_pads.def \
	  --supply-def $(OVER)/lpm_trie_supply.def --out $(OVER)/wiring.txt
	$(call over_extraction,pads)
	$(call over_extraction,supply)
	$(call over_timing,alone,$(TRIE_SPEF))
	$(call over_timing,pads,$(OVER)/lpm_trie_pads.spef)
	$(call over_timing,supply,$(OVER)/lpm_trie_supply.spef)
	$(PYTHON) checks/over_partition.py judge --wiring $(OVER)/wiring.txt --alone $(OVER)/alone $(TRIE_SPEF) \
	  --context pads $(OVER)/pads $(OVER)/lpm_trie_pads.spef --context supply $(OVER)/supply $(OVER)/lpm_trie_supply.spef \
	  --out $(OVER_PARTITION_REPORT)

# The report's judgement of the top's own wire over the partitions, without
# its extractions and timing. Only pin access may enter an outline.
OVER_WIRE := $(TOP_CHECKS)/over_partition_wire

over-partition-wire:
	$(call need,$(OVER_PARTITION_DEF) $(TRIE_FINAL_DEF) $(TRIE_ABSTRACT))
	@mkdir -p $(OVER_WIRE)
	@$(PYTHON) checks/over_partition.py wiring --top-def $(OVER_PARTITION_DEF) --partition-def $(TRIE_FINAL_DEF) \
	  --partition-lef $(TRIE_ABSTRACT) --run "$(OVER_PARTITION_RUN)" --out $(OVER_WIRE)/wiring.txt
	@grep -E '^(Signal|Clock) nets over|^  \S+: u_trie' $(OVER_WIRE)/wiring.txt | head -n 20 | sed 's/^/over-partition-wire: /'
	@if grep -q '^wiring: .*: PASS$$' $(OVER_WIRE)/wiring.txt; then echo "over-partition-wire: PASS"; \
	else echo "over-partition-wire: FAIL, report $(OVER_WIRE)/wiring.txt"; exit 1; fi
