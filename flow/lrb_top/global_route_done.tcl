# Global routing done: slew and capacitance repaired once more, the test controls included

# The flow times the functional mode, where case analysis holds scan_en and
# test_mode at 0. The timer then gives their nets no slew, so no repair sees
# them, and one BUFx2 that the timing repair had put on scan_en drove 41 scan
# flops at 342 ps against the limit of 320 once sign-off measured it. The
# case analysis is therefore lifted for one more slew repair on the global
# route's wires, with 10% to spare for extraction, and then timing is
# repaired again. What changes is placed and routed incrementally.
set test_controls [get_ports {scan_en test_mode}]
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
