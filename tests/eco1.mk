# Bench and model tests of metal revision 1

.PHONY: bench-eco1 model-test-eco1

# Run the bench's recipe on the patched copies, in a folder of its own
bench-eco1: eco1-sources
	@$(MAKE) --no-print-directory bench BENCH=$(ECO1)/sim BENCH_LIST=$(ECO1_SRC)/tb/bench.f

# Run the model tests of the copy, which import the patched model beside them
model-test-eco1: eco1-sources
	cd $(ECO1_SRC) && $(PYTHON) -m pytest tests -q -p no:cacheprovider
