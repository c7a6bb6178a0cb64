# Clock tree built: scan chains in tree order, constraints against the tree, lane clocks centred, then timing repair

# The chains are stitched again in the order of the tree's leaves, which
# spares most of the hold buffers that links between leaves would need.
source $::env(SCAN_STITCH_TCL)
source [file join $::env(TOP_FLOW) port_nets.tcl]

# Port delays count from the mean arrival at the top's registers, which the
# SDC reads from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The lanes' registers sit behind their own trees, whose delay their views
# give, so the latency and skew are read with it.
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# lane clock pins
source [file join $::env(TOP_FLOW) lane_clocks.tcl]

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
