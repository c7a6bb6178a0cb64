# Windows covered by sampled DRC runs of one level

DRC_RUNS ?= $(wildcard $(BUILD)/lane_seed*)
DRC_WINDOWS := $(PYTHON) $(FLOW_ROOT)/flow/common/drc_windows.py
DRC_WINDOWS_LOG := $(BUILD)/drc_windows_test.log

# Regions come from the level's final DEF and the LEF of what it places.
# DRC_NEED lists those whose every window must have been checked.
DRC_DEF ?=
DRC_LEFS ?= $(BUILD)/views/lrb_lane.lef $(BUILD)/views/lrb_bump.lef
DRC_NEED ?=
DRC_FLAGS ?=
DRC_REGIONS = $(if $(DRC_DEF),--def $(DRC_DEF) $(addprefix --lef ,$(DRC_LEFS)))

.PHONY: drc-windows drc-windows-test
drc-windows:
	$(DRC_WINDOWS) --jobs 4 $(DRC_REGIONS) $(if $(DRC_NEED),--need $(DRC_NEED)) $(DRC_FLAGS) $(DRC_RUNS)

# Each bad run folder or floorplan must fail with its own message, not with a crash.
DRC_CASE := $(FLOW_ROOT)/tests/cases/drc_windows_partial
drc-windows-test:
	mkdir -p $(BUILD)
	$(DRC_WINDOWS) $(FLOW_ROOT)/tests/cases/drc_windows_no_note > $(DRC_WINDOWS_LOG) 2>&1; \
	  test $$? -eq 1 && grep "does not say how many windows" $(DRC_WINDOWS_LOG)
	$(DRC_WINDOWS) $(FLOW_ROOT)/tests/cases/drc_windows_no_clips > $(DRC_WINDOWS_LOG) 2>&1; \
	  test $$? -eq 1 && grep "holds no window" $(DRC_WINDOWS_LOG)
	$(DRC_WINDOWS) --def $(FLOW_ROOT)/tests/cases/drc_windows_no_die.def --lef $(DRC_CASE)/half.lef \
	  $(DRC_CASE) > $(DRC_WINDOWS_LOG) 2>&1; \
	  test $$? -eq 1 && grep "has no UNITS or DIEAREA" $(DRC_WINDOWS_LOG)
	$(DRC_WINDOWS) --def $(DRC_CASE)/part.def --lef $(DRC_CASE)/half.lef --need top \
	  $(DRC_CASE) > $(DRC_WINDOWS_LOG) 2>&1; \
	  test $$? -eq 1 && grep "no region top" $(DRC_WINDOWS_LOG)
	$(DRC_WINDOWS) --def $(DRC_CASE)/part.def --lef $(DRC_CASE)/half.lef --need edge,u_half \
	  $(DRC_CASE) > $(DRC_WINDOWS_LOG) 2>&1; \
	  test $$? -eq 1 && grep "1 of the 2 windows of edge,u_half were not checked: 1,0" $(DRC_WINDOWS_LOG)
