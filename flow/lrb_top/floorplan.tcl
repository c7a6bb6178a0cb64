# Top floorplan: lanes along the strip, the east-edge registers in the east channel

source [file join [file dirname [info script]] lanes.tcl]

# east-edge registers
# The bru_* inputs are registered next to their pins, about 270 um from the
# top region, so their cells are kept in the east channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_x0 [lindex [lindex [strip_regions] end] 1]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block east_edge]
odb::dbBox_create $region [expr {round($east_x0 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_edge]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_east_edge[./]*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "floorplan.tcl: no cells of u_east_edge"
}
utl::report "East channel from x = [format %.3f $east_x0] um holds $members cells of u_east_edge"
