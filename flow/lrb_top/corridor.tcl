# Global route of a placed stage and the congestion of the lanes' M6 corridors

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
load_design $stage.odb $stage.sdc

source $::env(TOP_FLOW)/global_route.tcl
set guides $::env(RESULTS_DIR)/$stage.guide
global_route -allow_congestion -guide_file $guides \
  -congestion_report_file $::env(REPORTS_DIR)/$stage.grt_congestion.rpt

# gcell grid and lane outlines for the map
set block [ord::get_db_block]
set out [open $::env(RESULTS_DIR)/$stage.gcells w]
set grid [$block getGCellGrid]
puts $out "x [$grid getGridX]"
puts $out "y [$grid getGridY]"
puts $out "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $out "dbu [$block getDbUnitsPerMicron]"
lassign [strip_corridor] corridor_y0 corridor_y1
puts $out "corridor [ord::microns_to_dbu $corridor_y0] [ord::microns_to_dbu $corridor_y1]"
dict for {index inst} [strip_lanes] {
  set box [$inst getBBox]
  puts $out "lane $index [$box xMin] [$box xMax]"
}
close $out

exec $::env(PYTHON) $::env(TOP_FLOW)/corridor_map.py \
  --guides $guides --gcells $::env(RESULTS_DIR)/$stage.gcells \
  --report $::env(REPORTS_DIR)/$stage.corridor.txt --picture $::env(CORRIDOR_PICTURE)
puts [exec cat $::env(REPORTS_DIR)/$stage.corridor.txt]
