# Timing, area, flavour and congestion figures of one saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
set sdc $stage.sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc 2_floorplan.sdc
}
load_design $stage.odb $sdc

# parasitics
# Routed stages are extracted, a globally routed one is estimated from its
# routes, and earlier ones from placement.
set routed [regexp {^(5_2|5_3|5_route|6_)} $stage]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.report.spef
  read_spef $::env(RESULTS_DIR)/$stage.report.spef
  # The SDC picks the register that its port delays count from when it is
  # read, so it is read again on the extracted wires.
  read_sdc $::env(RESULTS_DIR)/$sdc
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/$stage.figures.txt
set paths $::env(REPORTS_DIR)/$stage.paths.txt

# timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]

# area
# Utilization is standard-cell area (buffers and taps included, fill
# excluded) over the core area less the macros.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set out [open $report w]
puts $out "stage $stage"
puts $out "worst setup slack (ps) [format %.1f [sta::time_sta_ui $setup]]"
puts $out "total negative setup slack (ps) [format %.1f [sta::time_sta_ui $tns]]"
puts $out "worst hold slack (ps) [format %.1f [sta::time_sta_ui $hold]]"
puts $out "cells [llength [$block getInsts]], standard cells $cells"
puts $out "standard-cell area (um2) [format %.1f $cell_area]"
puts $out "core area less macros (um2) [format %.1f [expr {$core_area - $macro_area}]]"
puts $out "utilization (%) [format %.1f $utilization]"
dict for {flavour count} $flavours {
  puts $out "${flavour}VT cells $count ([format %.1f [expr {100.0 * $count / $cells}]]%)"
}
close $out

# clock tree
if {[regexp {^[456]_} $stage]} {
  report_clock_skew -digits 1 >> $paths
}

# congestion
# Before routing, a global route of this session alone gives the overflow;
# nothing is saved.
if {[regexp {^[23]_} $stage]} {
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$stage.congestion.rpt
  set out [open $report a]
  puts $out "global route overflow: see $stage.congestion.rpt and the log"
  close $out
}

puts [exec cat $report]
