# Global routing: no top signal on M7 over a lane

# Over the lanes M7 belongs to the supply grid, and the top's wires cross a
# lane only in its M6 corridor, which the lane's abstract leaves open.
source [file join $::env(TOP_FLOW) strip.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind eq "lane"} {
    set_global_routing_region_adjustment \
      [list $x0 [expr {[$core yMin] / double($dbu)}] $x1 [expr {[$core yMax] / double($dbu)}]] \
      -layer M7 -adjustment 1.0
  }
}
