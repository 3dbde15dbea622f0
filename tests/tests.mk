# Model, bench and sign-off function targets

BENCH := $(BUILD)/sim
BENCH_LIST := tb/bench.f
BENCH_FILES = $(shell cat $(BENCH_LIST))
BENCH_RUNS := workload idle updates guard same_copy one_stream timeout withdraw sparse \
  lookup_reset ahb_reset error_seen random
BENCH_ARGS_random := +seed=1

# Bench clock, the period of clk in the top's design file
CLOCK_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("designs/lpm_top.json"))["clocks"] if c["port"] == "clk"))')

# Runs whose logs must show the partition clock check of tb/lpm_gate_check.sv
GATE_RUNS := idle one_stream

# Runs whose logs must show windows judged by tb/lpm_enable_check.sv, every
# run since each one leaves the tables quiet between its commands
ENABLE_RUNS := $(BENCH_RUNS)

TRIE_BENCH := $(BUILD)/trie_sim
TRIE_BENCH_LIST := tb/trie_bench.f
TRIE_BENCH_FILES = $(shell cat $(TRIE_BENCH_LIST))
TRIE_BENCH_RUNS := workload cases chain reset random:1 random:2 random:3 random:4 lone position position_wrap

.PHONY: model-test cases bench bench-fourstate trie-bench ci-signoff signoff-function

# Run the model tests
model-test:
	$(PYTHON) -m pytest tests -q

# Remake the test cases from the model
cases:
	$(PYTHON) -m model.gen_cases

# Build the bench in Verilator
$(BENCH)/inputs.sha256: FORCE
	@$(STAMP) $@ $(BENCH_LIST) $(BENCH_FILES)

$(BENCH)/obj/lpm_tb: $(BENCH)/inputs.sha256
	@mkdir -p $(BENCH)
	verilator --binary --timing -j $(OTHER_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lpm_tb -f $(BENCH_LIST) -Mdir $(BENCH)/obj -o lpm_tb < /dev/null > $(BENCH)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH)/build.log; exit 1; }

# Run every bench run, each to its own log
bench: $(BENCH)/obj/lpm_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$run +period_ns=$(CLOCK_PERIOD_NS)"; \
	  [ $$run != random ] || args="$$args $(BENCH_ARGS_random)"; \
	  code=0; timeout 120 $(BENCH)/obj/lpm_tb $$args < /dev/null > $(BENCH)/$$run.log 2>&1 || code=$$?; \
	  verdict=$$({ grep -E '^BENCH (PASS|FAIL)' $(BENCH)/$$run.log || true; } | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code)"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$code = 0 ] || status=1; \
	  case " $(GATE_RUNS) " in *" $$run "*) grep -q 'partition clocks, cycles' $(BENCH)/$$run.log \
	    || { echo "$$run: no partition clock window judged"; status=1; };; esac; \
	  case " $(ENABLE_RUNS) " in *" $$run "*) grep -qE '^enable gates, cycles [1-9]' $(BENCH)/$$run.log \
	    || { echo "$$run: no register enable window judged"; status=1; };; esac; \
	done; exit $$status

# Run every bench run in four states
bench-fourstate:
	@mkdir -p $(BENCH)/fourstate
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$run +period_ns=$(CLOCK_PERIOD_NS)"; \
	  [ $$run != random ] || args="$$args $(BENCH_ARGS_random)"; \
	  code=0; timeout 600 $(call SIM_RUN,lpm_tb,1,$(BENCH_LIST)) $$args < /dev/null > $(BENCH)/fourstate/$$run.log 2>&1 \
	    || code=$$?; \
	  verdict=$$({ grep -E '^BENCH (PASS|FAIL)' $(BENCH)/fourstate/$$run.log || true; } | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code)"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$code = 0 ] || status=1; \
	  case " $(GATE_RUNS) " in *" $$run "*) grep -q 'partition clocks, cycles' $(BENCH)/fourstate/$$run.log \
	    || { echo "$$run: no partition clock window judged"; status=1; };; esac; \
	  case " $(ENABLE_RUNS) " in *" $$run "*) grep -qE '^enable gates, cycles [1-9]' $(BENCH)/fourstate/$$run.log \
	    || { echo "$$run: no register enable window judged"; status=1; };; esac; \
	done; exit $$status

# Build the partition bench in Verilator
$(TRIE_BENCH)/inputs.sha256: FORCE
	@$(STAMP) $@ $(TRIE_BENCH_LIST) $(TRIE_BENCH_FILES)

$(TRIE_BENCH)/obj/trie_tb: $(TRIE_BENCH)/inputs.sha256
	@mkdir -p $(TRIE_BENCH)
	verilator --binary --timing -j $(OTHER_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module trie_tb -f $(TRIE_BENCH_LIST) -Mdir $(TRIE_BENCH)/obj -o trie_tb < /dev/null > $(TRIE_BENCH)/build.log 2>&1 \
	  || { tail -n 30 $(TRIE_BENCH)/build.log; exit 1; }

# Run every partition bench run, each to its own log
trie-bench: $(TRIE_BENCH)/obj/trie_tb
	@status=0; for run in $(TRIE_BENCH_RUNS); do \
	  test=$${run%%:*}; args="+test=$$test +period_ns=$(CLOCK_PERIOD_NS)"; log=$(TRIE_BENCH)/$$test.log; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}"; log=$(TRIE_BENCH)/$$test.$${run#*:}.log;; esac; \
	  code=0; timeout 60 $(TRIE_BENCH)/obj/trie_tb $$args < /dev/null > $$log 2>&1 || code=$$?; \
	  verdict=$$({ grep -E '^BENCH (PASS|FAIL)' $$log || true; } | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code)"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$code = 0 ] || status=1; \
	done; exit $$status

# Run the sign-off function checks of both levels, each into its own folder
ci-signoff:
	$(SIGNOFF) run signoff/lpm_trie.toml --only lock,design,bench,coverage,mutants -j $(OTHER_THREADS) \
	  --out $(BUILD)/signoff/lpm_trie.function
	$(SIGNOFF) run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants -j $(OTHER_THREADS) \
	  --out $(BUILD)/signoff/lpm_top.function

# Diff of the bench and model against release 2.1's patched copies, held to
# its record
FIELD_DIFF_RECORD := runs/field_diff.txt

.PHONY: field-diff
field-diff:
	$(PYTHON) tests/field_diff.py --out $(BUILD)/field_diff.txt
	@diff -u $(FIELD_DIFF_RECORD) $(BUILD)/field_diff.txt \
	  || { echo "field-diff: $(FIELD_DIFF_RECORD) differs from the diff just made"; exit 1; }
	@echo "field-diff: $(FIELD_DIFF_RECORD) matches"

# Plant each of the top's configured faults in a copy, and see a check fail on it
.PHONY: ci-faults
ci-faults:
	$(SIGNOFF) run signoff/lpm_top.toml --only faults -j $(LAYOUT_THREADS) --out $(BUILD)/signoff/lpm_top.faults

# Stuck-open register enables and the command registers clocked on the
# falling edge, each in a patched copy of rtl/, which the register enable
# check must catch while it passes the unpatched RTL
ENABLE_FAULTS := enable_trie_beat enable_trie_staging enable_trie_word enable_engine_command enable_engine_beat \
  enable_engine_command_falling
ENABLE_FAULT_RUNS := workload idle updates
ENABLE_FAULT_DIR := $(BUILD)/enable_faults
ENABLE_FAULT_LOGS := $(foreach fault,unpatched $(ENABLE_FAULTS),$(foreach run,$(ENABLE_FAULT_RUNS),\
  $(ENABLE_FAULT_DIR)/$(fault)/$(run).log))

# Build the copies without optimization, which halves their build time and
# leaves each run at about 10 s.
ENABLE_FAULT_OPT := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: enable-faults
.PRECIOUS: $(ENABLE_FAULT_DIR)/%/inputs.sha256 $(ENABLE_FAULT_DIR)/%/obj/lpm_tb

$(ENABLE_FAULT_DIR)/%/inputs.sha256: FORCE
	@$(STAMP) $@ tests/faults/$*.patch $(BENCH_LIST) $(BENCH_FILES)

# Patch a copy of rtl/ and build the bench on it
$(ENABLE_FAULT_DIR)/%/obj/lpm_tb: $(ENABLE_FAULT_DIR)/%/inputs.sha256
	@echo "$*: building the bench on a patched copy of rtl/"
	@rm -rf $(ENABLE_FAULT_DIR)/$*/rtl $(@D)
	@cp -r rtl $(ENABLE_FAULT_DIR)/$*/rtl
	@patch -s -p1 -d $(ENABLE_FAULT_DIR)/$* < tests/faults/$*.patch
	@sed 's#^rtl/#$(ENABLE_FAULT_DIR)/$*/rtl/#' $(BENCH_LIST) > $(ENABLE_FAULT_DIR)/$*/bench.f
	@verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module lpm_tb \
	  -f $(ENABLE_FAULT_DIR)/$*/bench.f -Mdir $(@D) -o lpm_tb -MAKEFLAGS "$(ENABLE_FAULT_OPT)" \
	  < /dev/null > $(ENABLE_FAULT_DIR)/$*/build.log 2>&1 || { tail -n 30 $(ENABLE_FAULT_DIR)/$*/build.log; exit 1; }

# Take the bench of make bench for the unpatched RTL
$(ENABLE_FAULT_DIR)/unpatched/obj/lpm_tb: $(BENCH)/obj/lpm_tb
	@mkdir -p $(@D)
	@cp $< $@

# Run one copy, keeping the exit code in the log
define enable_fault_run
$(ENABLE_FAULT_DIR)/%/$(1).log: $(ENABLE_FAULT_DIR)/%/obj/lpm_tb FORCE
	@echo "$$*: $(1) run"
	@code=0; timeout 120 $$< +test=$(1) +period_ns=$(CLOCK_PERIOD_NS) < /dev/null > $$@ 2>&1 || code=$$$$?; \
	  echo "exit $$$$code" >> $$@
endef
$(foreach run,$(ENABLE_FAULT_RUNS),$(eval $(call enable_fault_run,$(run))))

# Judge every copy, one line each
enable-faults: $(BENCH)/obj/lpm_tb
	@$(MAKE) --no-print-directory -j $(OTHER_THREADS) $(ENABLE_FAULT_LOGS)
	@status=0; for fault in unpatched $(ENABLE_FAULTS); do \
	  caught=""; clean=""; first=""; \
	  for run in $(ENABLE_FAULT_RUNS); do \
	    log=$(ENABLE_FAULT_DIR)/$$fault/$$run.log; \
	    grep -qE '^enable gates, cycles [1-9]' $$log || { echo "$$fault: no window judged in $$run"; status=1; }; \
	    if grep -q 'BENCH FAIL register enable' $$log; then \
	      caught="$$caught $$run"; \
	      [ -n "$$first" ] || first=$$(grep -m 1 'BENCH FAIL register enable' $$log | sed 's/.*BENCH FAIL //'); \
	    elif [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && grep -qx 'exit 0' $$log \
	      && grep -qE '^enable gates, .* beat 0 staging 0 word 0 command 0 engine-beat 0$$' $$log \
	      && grep -qE '^gated registers, .* changes outside their loads 0$$' $$log; then \
	      clean="$$clean $$run"; \
	    fi; \
	  done; \
	  if [ $$fault = unpatched ]; then \
	    if [ "$$clean" = " $(ENABLE_FAULT_RUNS)" ]; then \
	      echo "unpatched: PASS in$$clean, $$(grep -h '^enable gates' $(ENABLE_FAULT_DIR)/unpatched/workload.log)"; \
	    else echo "unpatched: FAIL, passed in$${clean:- no run}"; status=1; fi; \
	  elif [ -n "$$caught" ]; then \
	    counts=$$(sed -n 's/^enable gates, .*, edges //p' $(ENABLE_FAULT_DIR)/$$fault/workload.log); \
	    changes=$$(sed -n 's/^gated registers, .*, changes outside their loads //p' $(ENABLE_FAULT_DIR)/$$fault/workload.log); \
	    echo "$$fault: caught in$$caught (workload: edges $$counts, changes $$changes), first $$first"; \
	  else echo "$$fault: FAIL, the check passed every run"; status=1; fi; \
	done; exit $$status
