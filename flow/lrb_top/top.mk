# Top level: eight hardened lanes, the bump pads and the top's own logic

lrb_top_RTL := rtl/lrb_pkg.sv rtl/lrb_clock_gate.sv rtl/lrb_sync.sv rtl/lrb_reset_sync.sv \
  rtl/lrb_lane.sv rtl/lrb_east_edge.sv rtl/lrb_ahb_slave.sv rtl/lrb_regfile.sv rtl/lrb_capture.sv \
  rtl/lrb_sequencer.sv rtl/lrb_allocator.sv rtl/lrb_sessions.sv rtl/lrb_predictor.sv \
  rtl/lrb_control.sv rtl/lrb_top.sv
lrb_top_SDC := constraints/lrb_top.sdc

# The lane is timed and placed from its own views, so synthesis keeps it as a box.
lrb_top_BLACKBOXES := lrb_lane
LANE_VIEWS := $(VIEWS)/lrb_lane.lef $(VIEWS)/lrb_lane_slow.lib $(VIEWS)/lrb_lane_typical.lib \
  $(VIEWS)/lrb_lane_fast.lib
BUMP_VIEWS := $(VIEWS)/lrb_bump.lef $(VIEWS)/lrb_bump.gds
lrb_top_MACRO_LIBS := $(VIEWS)/lrb_lane_slow.lib
lrb_top_MACRO_LEFS := $(VIEWS)/lrb_lane.lef $(VIEWS)/lrb_bump.lef

# The reset synchronizers need the flop with an asynchronous reset, which the
# lane has no use for.
lrb_top_DONT_USE := $(filter-out DFFASRHQN*,$(FLOW_DONT_USE))

# The strip is five times as long as it is high, so its small picture is
# wider than a lane's.
lrb_top_PICTURE_WIDTH := 2400

$(eval $(call flow_level,lrb_top))

# views
# The lane's views come from its own flow, and are built here only when absent.
$(LANE_VIEWS) &:
	$(MAKE) --no-print-directory lrb_lane-place lrb_lane-abstract

$(BUMP_VIEWS) &: $(FLOW_ROOT)/flow/bump/make_bump.py
	$(PYTHON) $< --out $(VIEWS)

.PHONY: lrb_top-views lrb_top-corridor lrb_top-paths lrb_top-ir lrb_top-ir-map
lrb_top-views: $(LANE_VIEWS) $(BUMP_VIEWS)
$(lrb_top_NETLIST): | $(LANE_VIEWS) $(BUMP_VIEWS)
lrb_top-floorplan lrb_top-place lrb_top-ci lrb_top-images: $(LANE_VIEWS) $(BUMP_VIEWS)

# placed-design reports
# STAGE picks another saved stage, such as 4_cts or 5_1_grt.
lrb_top_STAGE = $(or $(STAGE),3_place)

lrb_top-corridor:
	$(lrb_top_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lrb_top/corridor.tcl \
	  RUN_LOG_NAME_STEM=$(lrb_top_STAGE)_corridor FLOW_STAGE=$(lrb_top_STAGE) PYTHON=$(PYTHON) \
	  CORRIDOR_PICTURE=$(FLOW_ROOT)/doc/images/lrb_top_corridor.png

lrb_top-paths:
	$(lrb_top_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lrb_top/paths.tcl \
	  RUN_LOG_NAME_STEM=$(lrb_top_STAGE)_paths FLOW_STAGE=$(lrb_top_STAGE)

lrb_top-ir:
	$(lrb_top_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lrb_top/ir.tcl \
	  RUN_LOG_NAME_STEM=$(lrb_top_STAGE)_ir FLOW_STAGE=$(lrb_top_STAGE) PYTHON=$(PYTHON) \
	  IR_PICTURE=$(FLOW_ROOT)/doc/images/lrb_top_ir.png

# The IR map at the peak's own power, drawn from a sign-off run's grid
# analysis (SIGNOFF_OUT, by default the whole run's folder), over the lanes
# as the corridor report found them.
SIGNOFF_OUT ?= $(BUILD)/signoff/lrb_top
lrb_top-ir-map:
	$(PYTHON) $(FLOW_ROOT)/flow/lrb_top/ir_map.py --vdd $(SIGNOFF_OUT)/ir/VDD.voltage.csv \
	  --vss $(SIGNOFF_OUT)/ir/VSS.voltage.csv --limit-mv 10.5 \
	  --gcells $(lrb_top_RESULTS)/3_place.gcells --picture $(FLOW_ROOT)/doc/images/lrb_top_ir.png
