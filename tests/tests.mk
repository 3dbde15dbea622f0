# Model, bench and sign-off function targets

BENCH := $(BUILD)/sim
BENCH_LIST := tb/bench.f
BENCH_FILES = $(shell cat $(BENCH_LIST))
BENCH_RUNS := workload idle updates guard same_copy one_stream timeout withdraw sparse \
  lookup_reset ahb_reset random
BENCH_ARGS_random := +seed=1
CLOCK_PERIOD_NS := 0.833

.PHONY: model-test cases bench bench-fourstate ci-signoff signoff-function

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
	  timeout 120 $(BENCH)/obj/lpm_tb $$args < /dev/null > $(BENCH)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH)/$$run.log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Run every bench run in four states
bench-fourstate:
	@mkdir -p $(BENCH)/fourstate
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$run +period_ns=$(CLOCK_PERIOD_NS)"; \
	  [ $$run != random ] || args="$$args $(BENCH_ARGS_random)"; \
	  timeout 600 $(call SIM_RUN,lpm_tb,1,$(BENCH_LIST)) $$args < /dev/null > $(BENCH)/fourstate/$$run.log 2>&1; \
	  code=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH)/fourstate/$$run.log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code)"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$code = 0 ] || status=1; \
	done; exit $$status

# Run the sign-off function checks of both levels, each into its own folder
ci-signoff:
	$(SIGNOFF) run signoff/lpm_trie.toml --only lock,design,bench,coverage,mutants -j $(OTHER_THREADS) \
	  --out $(BUILD)/signoff/lpm_trie.function
	$(SIGNOFF) run signoff/lpm_top.toml --only lock,design,bench,coverage,mutants -j $(OTHER_THREADS) \
	  --out $(BUILD)/signoff/lpm_top.function
