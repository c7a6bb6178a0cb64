# Top floorplan: scan flops, lanes along the strip, the east-edge registers in the east channel

source $::env(SCAN_SWAP_TCL)
source [file join [file dirname [info script]] lanes.tcl]

# east-edge registers
# The bru_* inputs are registered next to their pins, about 270 um from the
# top region, so their cells are kept in the east channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind eq "east"} {
    set east_x0 $x0
  }
}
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

# broadcast repeaters, fenced into the channels between lanes
source [file join [file dirname [info script]] broadcast.tcl]

# west channel
# The top's logic belongs in the top region, so a soft blockage keeps the
# global placer out of the west channel, which is left for repair buffers.
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind eq "west"} {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [$core yMin] \
      [expr {round($x1 * $dbu)}] [$core yMax]]
    $blockage setSoft
  }
}
