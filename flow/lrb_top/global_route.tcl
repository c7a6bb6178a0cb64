# Global routing: the top crosses a lane only in its M6 corridor

# A lane owns M1 to M5 over its whole area and M6 outside the corridor, and M7
# over it carries the supply grid. The trial abstract shows only the shapes
# the lane has so far, so the top's share is set here instead. The regions
# stop 1 um short of the lane's edges, so that the router still reaches the
# lane's edge pins.
source [file join $::env(TOP_FLOW) strip.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign [strip_corridor] corridor_y0 corridor_y1
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind ne "lane"} {
    continue
  }
  set x0 [expr {$x0 + 1.0}]
  set x1 [expr {$x1 - 1.0}]
  foreach layer {M2 M3 M4 M5 M7} {
    set_global_routing_region_adjustment [list $x0 $core_y0 $x1 $core_y1] -layer $layer -adjustment 1.0
  }
  set_global_routing_region_adjustment [list $x0 $core_y0 $x1 $corridor_y0] -layer M6 -adjustment 1.0
  set_global_routing_region_adjustment [list $x0 $corridor_y1 $x1 $core_y1] -layer M6 -adjustment 1.0
}
