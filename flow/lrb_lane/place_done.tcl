# Global placement done: scan chains, then the spare clusters

source $::env(LANE_ROOT)/flow/common/scan_stitch.tcl
source $::env(LANE_ROOT)/flow/common/spares.tcl
