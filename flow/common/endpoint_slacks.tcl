# Slack of every endpoint of one routed level, one mode and corner a session

suppress_msg 1212

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_LEVEL)
read_spef $::env(SLACK_SPEF)

# constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model, so the parasitics are read again under the final loads.
read_spef $::env(SLACK_SPEF)

set side $::env(SLACK_SIDE)
set out [open $::env(SLACK_OUT).endpoints.tsv w]
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set kind [expr {[$pin is_top_level_port] ? "port" : "pin"}]
  puts $out [join [list [format %.1f [sta::time_sta_ui [$end slack]]] $kind [get_full_name $pin] \
    [get_full_name [get_property $end startpoint]]] \t]
}
close $out

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts "SLACK worst_ps [format %.1f $worst]"
if {$side eq "max"} {
  puts "SLACK tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
}

# Every path within the window of the worst, for the path classes.
if {[info exists ::env(SLACK_WINDOW)]} {
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$worst + $::env(SLACK_WINDOW)}] -fields {slew cap fanout input_pin} -digits 1 \
    -format json > $::env(SLACK_OUT).paths.json
}
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout input_pin} -digits 1 \
  > $::env(SLACK_OUT).paths.txt
