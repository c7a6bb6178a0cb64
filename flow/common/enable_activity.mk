# Register enable activity over the workload's replay window, both levels
ENABLE_BUILD ?= $(BUILD)/enable_activity
ENABLE_RTL ?= rtl
ENABLE_TB ?= tb
ENABLE_CELLS ?= $(CHECK_CELLS)
ENABLE_RUN = $(PYTHON) $(FLOW_ROOT)/flow/common/enable_activity.py --rtl $(ENABLE_RTL) --tb $(ENABLE_TB) \
  --cells $(ENABLE_CELLS) --threads $(FLOW_THREADS) --test workload --period-ns 1.0666 --seed 1

.PHONY: enable-activity enable-activity-test
enable-activity: $(ENABLE_CELLS)
	$(ENABLE_RUN) --out $(ENABLE_BUILD)

# A window past the end of the run must stop the count. The benches of
# enable-activity are reused when they are there.
enable-activity-test: $(ENABLE_CELLS)
	mkdir -p $(ENABLE_BUILD)
	if $(ENABLE_RUN) --out $(ENABLE_BUILD) --reuse --window 5000 5061 > $(ENABLE_BUILD)/test.log 2>&1; then \
	  echo "a window outside the run was counted"; exit 1; fi
	grep "not inside the run" $(ENABLE_BUILD)/test.log
