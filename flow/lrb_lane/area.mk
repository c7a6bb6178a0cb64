# The lane's cell area by class at each saved stage, from synthesis to the
# final layout, with hold buffers split by cause

LANE_AREA_STAGES := 4_cts 5_1_grt
LANE_AREA_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_32x46.lef
LANE_CORE_LESS_MACROS := 7024.0

.PHONY: lrb_lane-area lrb_lane-area-test
lrb_lane-area:
	for stage in $(LANE_AREA_STAGES); do \
	  $(lrb_lane_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_def.tcl \
	    RUN_LOG_NAME_STEM=$${stage}_def FLOW_STAGE=$$stage || exit 1; \
	done
	test -f $(lrb_lane_RESULTS)/3_place.def || $(MAKE) --no-print-directory lrb_lane-images
	$(PYTHON) $(FLOW_ROOT)/flow/common/area_table.py --lef $(LANE_AREA_LEFS) \
	  --core-area $(LANE_CORE_LESS_MACROS) --out $(lrb_lane_REPORTS)/area_table.txt \
	  --stage synthesis $(lrb_lane_NETLIST) --stage placement $(lrb_lane_RESULTS)/3_place.def \
	  --stage tree $(lrb_lane_RESULTS)/4_cts.def --stage global-route $(lrb_lane_RESULTS)/5_1_grt.def \
	  --stage final $(lrb_lane_RESULTS)/6_final.def

# The table must refuse a layout that has no nets, since the hold causes come
# from them.
lrb_lane-area-test:
	! $(PYTHON) $(FLOW_ROOT)/flow/common/area_table.py --lef $(LANE_AREA_LEFS) \
	  --core-area $(LANE_CORE_LESS_MACROS) --out /dev/null \
	  --stage final $(FLOW_ROOT)/tests/cases/area_table_no_nets.def
