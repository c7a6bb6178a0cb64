# Random regression of the top bench over a seed range, one log per seed

# A patched copy of the design gives its own description, and the folder that
# its relative paths start from.
REGRESSION_DESIGN ?= designs/lrb_top.json
REGRESSION_ROOT ?= $(FLOW_ROOT)
REGRESSION_TEST ?= random
REGRESSION_THREADS ?= 4
REGRESSION_TIMEOUT ?= 600
REGRESSION_OUT ?= $(BUILD)/regression
REGRESSION_CELLS ?= $(CHECK_CELLS)
REGRESSION_RUN = $(PYTHON) $(FLOW_ROOT)/flow/common/regression.py --design $(REGRESSION_DESIGN) --root $(REGRESSION_ROOT) \
  --cells $(REGRESSION_CELLS) --test $(REGRESSION_TEST) --threads $(REGRESSION_THREADS) --timeout $(REGRESSION_TIMEOUT)

# The sign-off command's build of the bench, with its registers drawn from
# seed 1 of the simulator, so that a run depends on +seed alone.
REGRESSION_VERILATOR_FIRST ?= 1
REGRESSION_VERILATOR_LAST ?= 1000
REGRESSION_VERILATOR_BUILD := verilator --binary --timing --timescale {timescale} -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module {top} -f {files} -Mdir {work}/obj -o bench -j {threads}
REGRESSION_VERILATOR_RUN := {work}/obj/bench +verilator+seed+1 {plusargs}

.PHONY: regression regression-verilator regression-test

# Both simulators run, and the target fails if either failed.
regression:
	status=0; \
	$(MAKE) --no-print-directory regression-verilator || status=1; \
	$(MAKE) --no-print-directory regression-simulator || status=1; \
	exit $$status

regression-verilator: $(REGRESSION_CELLS)
	rm -rf $(REGRESSION_OUT)/verilator
	$(REGRESSION_RUN) --name verilator --first $(REGRESSION_VERILATOR_FIRST) --last $(REGRESSION_VERILATOR_LAST) \
	  --build "$(REGRESSION_VERILATOR_BUILD)" --run "$(REGRESSION_VERILATOR_RUN)" --out $(REGRESSION_OUT)/verilator

# The bad bench passes seed 1, fails seed 2, ends seed 3 with no verdict and
# hangs on seed 4. The regression must fail in both simulators and list
# exactly seeds 2 to 4.
REGRESSION_TESTS := $(BUILD)/regression_test
REGRESSION_BAD := REGRESSION_DESIGN=tests/cases/regression_bad_bench.json REGRESSION_OUT=$(REGRESSION_TESTS) \
  REGRESSION_TIMEOUT=20 REGRESSION_THREADS=4

regression-test: $(REGRESSION_CELLS)
	rm -rf $(REGRESSION_TESTS)
	for simulator in verilator simulator; do \
	  $(MAKE) --no-print-directory regression-$$simulator $(REGRESSION_BAD) REGRESSION_$$(echo $$simulator | tr a-z A-Z)_LAST=4 \
	    > $(REGRESSION_TESTS).$$simulator.log 2>&1; \
	  test $$? -ne 0 || { echo "regression passed the bad bench in the $$simulator run"; exit 1; }; \
	done
	for summary in $(REGRESSION_TESTS)/*/summary.txt; do \
	  grep -q "^result     1 of 4 seeds pass, 3 fail$$" $$summary || { echo "$$summary: seed 1 should pass"; exit 1; }; \
	  grep -q "^failing    2 3 4$$" $$summary || { echo "$$summary does not list seeds 2 to 4"; exit 1; }; \
	  grep -q "^seed     2 .*MISMATCH case: seed 2 fails" $$summary || exit 1; \
	  grep -q "^seed     3 .*no verdict" $$summary || exit 1; \
	  grep -q "^seed     4 .*time-out after 20 s" $$summary || exit 1; \
	done
	test $$(ls $(REGRESSION_TESTS)/*/summary.txt | wc -l) -eq 2
	@echo "regression failed on the bad bench's seeds 2 to 4 in both simulators, as expected"
