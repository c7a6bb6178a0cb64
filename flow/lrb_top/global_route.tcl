# Global routing: the top crosses a lane only in its M6 corridor

# A lane owns M1 to M5 over its whole area and M6 outside the corridor, and M7
# over it carries the supply grid. The abstract's obstructions alone leave the
# global router free to plan wires over the lanes that the detailed router
# then can't lay, so the lanes' capacity is taken away here as well. The
# regions stop 1 um short of every lane edge, so that the router still
# reaches the lane's pins from the channels and the die edge.
source [file join $::env(TOP_FLOW) strip.tcl]
lassign [strip_corridor] corridor_y0 corridor_y1
set lane_box [[dict get [strip_lanes] 0] getBBox]
set lane_y0 [expr {[ord::dbu_to_microns [$lane_box yMin]] + 1.0}]
set lane_y1 [expr {[ord::dbu_to_microns [$lane_box yMax]] - 1.0}]
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind ne "lane"} {
    continue
  }
  set x0 [expr {$x0 + 1.0}]
  set x1 [expr {$x1 - 1.0}]
  foreach layer {M2 M3 M4 M5 M7} {
    set_global_routing_region_adjustment [list $x0 $lane_y0 $x1 $lane_y1] -layer $layer -adjustment 1.0
  }
  set_global_routing_region_adjustment [list $x0 $lane_y0 $x1 $corridor_y0] -layer M6 -adjustment 1.0
  set_global_routing_region_adjustment [list $x0 $corridor_y1 $x1 $lane_y1] -layer M6 -adjustment 1.0
}
