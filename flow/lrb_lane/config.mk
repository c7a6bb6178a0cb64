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
# The last final lane held 3,727.3 um2 of cells (buffers, clock tree and taps
# included, fill not), which is 53.1% of the 7,024 um2 that the old outline
# left beside its 204.3 um2 of macros. At 52% the cells need 7,168 um2, so
# the core needs 7,372 um2 in all. The height stays at 454 rows (122.58 um),
# as the strip's outline and the corridor fix it, so the lane must be at
# least 60.14 um wide. It takes 1,115 sites (60.21 um), one site more, which
# should leave the final lane near 51.9%.
export DIE_AREA = 0 0 60.21 122.58
export CORE_AREA = 0 0 60.21 122.58
export LANE_CORRIDOR_HEIGHT = 50
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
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

# placement
# The corridor band has no M6 for horizontal wires, so the target density
# sits close to the utilization and spreads the mid-height logic out of it.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_ROOT)/flow/common/scan_stitch.tcl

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
# margin covers the few picoseconds by which hold inside a block reads worse
# in flat timing of the whole design.
export HOLD_SLACK_MARGIN = 15
# Setup repair aims 20 ps past zero, because the global route's estimate read
# the 55 um wires to the inner edge up to 20 ps faster than extraction did.
export SETUP_SLACK_MARGIN = 20

# final
# The macro has no layout, so its GDS cell stays empty.
export GDS_ALLOW_EMPTY = fakeram.*
