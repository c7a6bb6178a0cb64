# Worst paths of the top's long interfaces at a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
load_design $stage.odb $stage.sdc
if {[string match 3_* $stage] || [string match 2_* $stage]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set report $::env(REPORTS_DIR)/$stage.top_paths.txt
set out [open $report w]
# The netlist is flat, so the east-edge registers are found by name.
set east_pins [get_pins -of_objects [get_cells u_east_edge.*] -filter "direction == output"]

# branch unit to the east-edge registers
set path [find_timing_paths -from [get_ports bru_*] -path_delay max]
puts $out [format "%-44s %8.1f ps" "bru_* to u_east_edge" [get_property $path slack]]

# east-edge registers to the top region
set path [find_timing_paths -through $east_pins -path_delay max]
puts $out [format "%-44s %8.1f ps" "u_east_edge to the top region" [get_property $path slack]]

# capture data of each lane
for {set lane 0} {$lane < 8} {incr lane} {
  set path [find_timing_paths -through [get_pins u_lane$lane/cap_data*] -path_delay max]
  puts $out [format "%-44s %8.1f ps" "u_lane$lane cap_data to u_control" [get_property $path slack]]
}
close $out

set details $::env(REPORTS_DIR)/$stage.top_paths_detail.txt
report_checks -from [get_ports bru_*] -path_delay max -fields {cap slew fanout} -digits 1 > $details
report_checks -through $east_pins -path_delay max -fields {cap slew fanout} -digits 1 >> $details
report_checks -through [get_pins u_lane0/cap_data*] -path_delay max -fields {cap slew fanout} -digits 1 >> $details
puts [exec cat $report]
