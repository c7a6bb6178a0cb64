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
# The strip is 5:1 with the lanes at full height, so its length is five lane
# heights, on the 0.054 um site grid. Channels are 10 um at both ends and
# beside the top region and 5 um between neighbouring lanes, and the top
# region takes the rest: 5H - 8W - 70 um.
export OUTER_CHANNEL = 10
export LANE_CHANNEL = 5
export INNER_CHANNEL = 10
LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
ifeq ($(LANE_SIZE),)
$(error no lane abstract at $(LANE_LEF))
endif
STRIP_SIZE := $(shell echo $(LANE_SIZE) | awk '{ printf "%.3f %.3f", int(5 * $$2 / 0.054 + 0.5) * 0.054, $$2 }')
export TOP_REGION_WIDTH := $(shell echo $(LANE_SIZE) $(STRIP_SIZE) | awk '{ \
  printf "%.3f", $$3 - 8 * $$1 - 2 * $(OUTER_CHANNEL) - 2 * $(INNER_CHANNEL) - 6 * $(LANE_CHANNEL) }')
export DIE_AREA = 0 0 $(STRIP_SIZE)
export CORE_AREA = 0 0 $(STRIP_SIZE)
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export SCAN_SWAP_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.stage_first* *_sync.stage_second*
export SCAN_STITCH_TCL = $(TOP_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk {40 41 42 43} hclk {44}
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_done.tcl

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
export SPARE_CELLS = $(TOP_ROOT)/flow/common/spare_cells.txt
export SPARE_PLAN = $(TOP_FLOW)/spares.txt
export SPARE_CLOCK = clk
export POST_RESIZE_TCL = $(TOP_FLOW)/resize_done.tcl

# clock tree
# One tree for clk reaches the top region, the east-edge registers in their
# channel and the eight lanes' clock pins, which it balances against the
# lanes' own insertion delay from their views. The sinks aim at 50 ps at the
# slow corner, under the 60 ps that sign-off allows at typical, and the skew
# limit keeps the port registers near the mean arrival that the port budgets
# count from.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_sink_slew 50 -max_skew 20
export POST_CTS_TCL = $(TOP_FLOW)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# timing repair
# Both corners are loaded, so hold is repaired at the fast one as well.
export HOLD_SLACK_MARGIN = 10

# routing
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_done.tcl

# layout
# The lanes' and bump pads' own GDS go into the merge. The macro inside the
# lane has no layout, so its GDS cell stays empty.
export LANE_GDS ?= $(TOP_ROOT)/build/lrb_lane/results/asap7/lrb_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS) $(VIEWS)/lrb_bump.gds
export GDS_ALLOW_EMPTY = fakeram.*
