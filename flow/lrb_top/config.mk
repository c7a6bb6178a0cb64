# lrb_top flow settings, read by the stock flow's Makefile

export TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = lrb_top
export PLATFORM = asap7

# design
export VERILOG_FILES = $(TOP_ROOT)/rtl/lrb_pkg.sv $(filter-out %/lrb_pkg.sv,$(wildcard $(TOP_ROOT)/rtl/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/lrb_top.sdc

# libraries
# The lanes are hard macros with the trial abstract's LEF and Liberty. The
# bump pads are cover cells with a LEF alone.
export VIEWS ?= $(TOP_ROOT)/build/views
export LANE_LEF ?= $(VIEWS)/lrb_lane.lef
export LANE_SLOW_LIB ?= $(VIEWS)/lrb_lane_slow.lib
export LANE_FAST_LIB ?= $(VIEWS)/lrb_lane_fast.lib
export LANE_TYPICAL_LIB ?= $(VIEWS)/lrb_lane_typical.lib
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(LANE_LEF) $(VIEWS)/lrb_bump.lef
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_TYPICAL_LIB)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# floorplan
# The strip follows the lane abstract: eight lanes at full height, channels of
# 10 um at both ends and beside the top region, 5 um between neighbouring
# lanes, and the top region. Its width is the one free figure until the
# outline is fixed at RTL freeze.
export OUTER_CHANNEL = 10
export LANE_CHANNEL = 5
export INNER_CHANNEL = 10
export TOP_REGION_WIDTH ?= 35
LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
ifeq ($(LANE_SIZE),)
$(error no lane abstract at $(LANE_LEF))
endif
STRIP_SIZE := $(shell echo $(LANE_SIZE) | awk '{ \
  width = 8 * $$1 + 2 * $(OUTER_CHANNEL) + 2 * $(INNER_CHANNEL) + 6 * $(LANE_CHANNEL) + $(TOP_REGION_WIDTH); \
  printf "%.3f %.3f", int(width / 0.054 + 0.999) * 0.054, $$2 }')
export DIE_AREA = 0 0 $(STRIP_SIZE)
export CORE_AREA = 0 0 $(STRIP_SIZE)
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export SCAN_SWAP_TCL ?= $(TOP_ROOT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.stage_first* *_sync.stage_second*
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# power grid
# The whole design's power at the workload, the specification's estimate until
# the bench's activity is read; the lanes take what the top's cells leave.
export WORKLOAD_POWER_MW ?= 70
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_done.tcl

# placement
# Most ports meet a lane pin straight across the die edge, so a port buffer
# would sit in a channel and bring the wire back out. The top's own outputs
# leave registers, so no port gets a buffer.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_done.tcl
