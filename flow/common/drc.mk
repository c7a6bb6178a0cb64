# Windows covered by sampled DRC runs of one level

DRC_RUNS ?= $(wildcard $(BUILD)/lane_seed*)
DRC_WINDOWS := $(PYTHON) $(FLOW_ROOT)/flow/common/drc_windows.py
DRC_WINDOWS_LOG := $(BUILD)/drc_windows_test.log

.PHONY: drc-windows drc-windows-test
drc-windows:
	$(DRC_WINDOWS) $(DRC_RUNS)

# Each bad run folder must fail with its own message, not with a crash.
drc-windows-test:
	mkdir -p $(BUILD)
	$(DRC_WINDOWS) $(FLOW_ROOT)/tests/cases/drc_windows_no_note > $(DRC_WINDOWS_LOG) 2>&1; \
	  test $$? -eq 1 && grep "does not say how many windows" $(DRC_WINDOWS_LOG)
	$(DRC_WINDOWS) $(FLOW_ROOT)/tests/cases/drc_windows_no_clips > $(DRC_WINDOWS_LOG) 2>&1; \
	  test $$? -eq 1 && grep "holds no window" $(DRC_WINDOWS_LOG)
