# lrb_lane flow settings, read by the stock flow's Makefile

export LANE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export LANE_ROOT := $(abspath $(LANE_FLOW)/../..)

export DESIGN_NAME = lrb_lane
export PLATFORM = asap7

# design
export VERILOG_FILES = $(LANE_ROOT)/rtl/lrb_pkg.sv $(LANE_ROOT)/rtl/lrb_lane.sv
export SDC_FILE = $(LANE_ROOT)/constraints/lrb_lane.sdc

# libraries
# RVT comes first, so flops, clock buffers, ties and fill are RVT. The macro's
# view is the run-time copy without power groups.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(LANE_ROOT)/build/views/fakeram_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LANE_ROOT)/flow/common/layer_rc.tcl

# floorplan
# At three checkpoints synthesis gives 2,966 um2 of cells, and scan flops add
# 352. With about 10% for taps, port buffers, repair, the clock tree and hold
# buffers the final lane holds some 3,650 um2, which at 52% needs 7,020 um2 of
# core beside the 204 um2 of macros. The strip keeps its 5:1 shape with a
# wider top region, so the lane is taller and narrower than that area alone
# would make it: 1,092 sites by 454 rows, 58.968 x 122.58 um.
export DIE_AREA = 0 0 58.968 122.58
export CORE_AREA = 0 0 58.968 122.58
export LANE_CORRIDOR_HEIGHT = 50
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
# North and south pins stand this far (um) inside the edge, so that the top
# reaches each of them by a wire of its own from its port at the die edge.
export LANE_PIN_INSET = 0.5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# macros
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export MACRO_HOLD_HALO = 2

# power grid
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/pdn_done.tcl

# placement
# The target density packs the logic well above the utilization. Spread at
# 0.55, the longer wires took some 30 um2 more of repair and hold buffers,
# which the spare clusters could not afford under the 52% target. The
# corridor band, which has no M6 for horizontal wires, is busier for it, but
# detailed routing stays clean.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement weights nets by slack but keeps none of its trial
# buffers. Kept, they were 106 um2 (3%) of cells that the tree's and the
# global route's own repairs would not have needed, with 85 ps of setup
# slack left at sign-off.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/place_done.tcl
export SPARE_CELLS = $(LANE_ROOT)/flow/common/spare_cells.txt
export SPARE_PLAN = $(LANE_FLOW)/spares.txt
export SPARE_CLOCK = clk

# clock tree
# The tree is of buffers alone, so the macros can hang on a leaf buffer's
# input without a change of polarity. Its sinks aim at 50 ps of slew at the
# slow corner, under the 60 ps that sign-off allows at typical, and the skew
# limit (ps) keeps the port registers near the mean arrival that the port
# budgets count from.
export CTS_SINK_SLEW = 50
export CTS_MAX_SKEW = 40
export PRE_CTS_TCL = $(LANE_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(LANE_FLOW)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# timing repair
# Both corners are loaded, so hold is repaired at the fast one as well. The
# margin covers the 4 to 6 ps by which hold inside a block reads worse in
# flat timing of the whole design. At 15 ps the faster grade's hold buffers
# alone took the lane over its 52%.
export HOLD_SLACK_MARGIN = 10
# Setup repair aims 20 ps past zero, because the global route's estimate read
# the 55 um wires to the inner edge up to 20 ps faster than extraction did.
export SETUP_SLACK_MARGIN = 20

# final
# The macro has no layout, so its GDS cell stays empty.
export GDS_ALLOW_EMPTY = fakeram.*
