# The project's simulator in the random regression (flow/common/regression.mk)

REGRESSION_SIMULATOR_FIRST ?= 1
REGRESSION_SIMULATOR_LAST ?= 200
# Its own seed stays at 1, so that a run depends on +seed alone.
REGRESSION_SIMULATOR_RUN := poppy sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 1 {plusargs}

.PHONY: regression-simulator
regression-simulator: $(REGRESSION_CELLS)
	rm -rf $(REGRESSION_OUT)/poppy
	$(REGRESSION_RUN) --name poppy --first $(REGRESSION_SIMULATOR_FIRST) --last $(REGRESSION_SIMULATOR_LAST) \
	  --run "$(REGRESSION_SIMULATOR_RUN)" --out $(REGRESSION_OUT)/poppy
