# Gated groups, boundary flops and SRAM pins in flat timing

GATE_TIMING := $(TOP_CHECKS)/gate_timing
GATE_TIMING_THREADS := 4
GATE_TIMING_SESSIONS := func_slow func_fast shift_slow shift_fast

# Register groups behind the register-enable gates, by their name in the RTL.
# Until the gates are in the RTL these registers run on the free clock.
TRIE_GATED_GROUPS := u_write.beat u_write.staging u_write.write_address u_write.write_data
TOP_GATED_GROUPS := u_engine.target u_engine.mask u_engine.address u_engine.data u_engine.beat

# Port budget figures that the clock windows rest on, in ps
GATE_INPUT_MIN_PS := 30
GATE_OUTPUT_MIN_PS := 0
GATE_CHAIN_OUT_MIN_PS := -22
GATE_HOLD_UNCERTAINTY_PS := 8
GATE_CLOCK_TO_OUTPUT_PS := 30
GATE_INPUT_ALLOWANCE_PS := 37
GATE_STATION_OFFSET_PS := 50

GATE_TIMING_LIBS_slow = $(SLOW_LIBS)
GATE_TIMING_LIBS_fast = $(FAST_LIBS)
GATE_TIMING_ENV = $(CHECK_LEF_ENV) MACRO_LIBS="$(CHECK_MACRO_LIBS)" TOP=lpm_top PARTITION=lpm_trie \
  PARTITION_COUNT=$(PARTITION_COPIES) TRIE_NETLIST=$(TRIE_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
  TOP_SPEF=$(TOP_FINAL_SPEF) TRIE_SPEF=$(TRIE_SPEF)

# One flat session for each mode and corner: gate_timing_session MODE, CORNER
define gate_timing_session
$(GATE_TIMING)/$(1)_$(2)/inputs.sha256: $(TRIE_SPEF) $(TOP_FINAL_SPEF) FORCE
	@$$(STAMP) $$@ $$(TRIE_SPEF) $$(TOP_FINAL_SPEF) $$(TRIE_FINAL_NETLIST) $$(TOP_FINAL_NETLIST) \
	  $$(CHECK_TOP_SDC_$(1)) $$(CHECK_TRIE_SDC_$(1)) $$(SDC_HELPER) checks/gate_timing.tcl checks/flat_timing.tcl \
	  checks/flat_design.tcl $$(GATE_TIMING_LIBS_$(2)) $$(CHECK_MACRO_LIBS)

$(GATE_TIMING)/$(1)_$(2)/sram_setup.tsv: $(GATE_TIMING)/$(1)_$(2)/inputs.sha256
	@rm -f $$@
	$$(call stage,gate timing $(1) $(2),$(GATE_TIMING)/$(1)_$(2)/session.log,env $$(GATE_TIMING_ENV) \
	  CELL_LIBS="$$(GATE_TIMING_LIBS_$(2))" SDC=$$(CHECK_TOP_SDC_$(1)) PARTITION_SDC=$$(CHECK_TRIE_SDC_$(1)) \
	  MODE=$(1) CORNER=$(2) RESULTS=$(GATE_TIMING)/$(1)_$(2) \
	  $$(call PNR_RUN,$$(GATE_TIMING_THREADS)) checks/gate_timing.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(GATE_TIMING)/$(1)_$(2)/session.log)
	@grep -h '^gate timing: ' $(GATE_TIMING)/$(1)_$(2)/session.log
	@test -s $$@ || { echo "gate-timing: the $(1) $(2) session wrote no SRAM setup paths, FAIL"; exit 1; }
endef

$(foreach session,$(GATE_TIMING_SESSIONS),$(eval $(call gate_timing_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

# Say where the layouts come from when they were not built at this commit
GATE_TIMING_LAYOUT ?=
GATE_TIMING_RUN = build $(realpath $(BUILD)), commit $(shell git rev-parse --short HEAD)$(if \
  $(shell git status --porcelain --untracked-files=no), with changes)

.PHONY: gate-timing

# Group the registers and boundary flops and write the report
gate-timing: $(GATE_TIMING_SESSIONS:%=$(GATE_TIMING)/%/sram_setup.tsv)
	@$(PYTHON) checks/gate_timing.py \
	  $(foreach session,$(GATE_TIMING_SESSIONS),--session $(subst _, ,$(session)) $(GATE_TIMING)/$(session)) \
	  --partition-netlist $(TRIE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) --copies $(PARTITION_NAMES) \
	  --partition-groups $(TRIE_GATED_GROUPS) --top-groups $(TOP_GATED_GROUPS) \
	  --boundary-count $(BOUNDARY_FLOP_COUNT) --input-min-ps $(GATE_INPUT_MIN_PS) \
	  --output-min-ps $(GATE_OUTPUT_MIN_PS) --chain-out-min-ps $(GATE_CHAIN_OUT_MIN_PS) \
	  --hold-uncertainty-ps $(GATE_HOLD_UNCERTAINTY_PS) --clock-to-output-ps $(GATE_CLOCK_TO_OUTPUT_PS) \
	  --input-allowance-ps $(GATE_INPUT_ALLOWANCE_PS) --station-offset-ps $(GATE_STATION_OFFSET_PS) \
	  --run "$(GATE_TIMING_RUN)" --layout "$(GATE_TIMING_LAYOUT)" --out $(GATE_TIMING)/report.txt
