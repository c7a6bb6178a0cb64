# Top floorplan: scan flops, lanes along the strip, broadcast repeaters, port buffers, east-edge registers

source $::env(SCAN_SWAP_TCL)
source [file join [file dirname [info script]] lanes.tcl]

# broadcast repeaters, fenced into the channels between lanes
source [file join [file dirname [info script]] broadcast.tcl]

# port buffers
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] port_nets.tcl]

# east-edge registers
# The bru_* inputs arrive 690 ps into the cycle, and the registered copies
# then feed about 765 ps of recovery logic in the top region. The registers
# therefore stand in the 5 um channel between lanes 5 and 6, about 130 um
# from the east pins and about as far from the top region, rather than at the
# east edge, so that the wire is shared out between the two paths. They join
# that channel's fence, which holds them there through global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane5_box [[dict get [strip_lanes] 5] getBBox]
set east_group [channel_group [expr {([$lane5_box xMax] + $dbu) / double($dbu)}] $fences]
if {$east_group eq ""} {
  error "floorplan.tcl: no channel fence east of u_lane5"
}
set east_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_east_edge[./]*} [$inst getName]]} {
    lappend east_flops $inst
  }
}
if {[llength $east_flops] == 0} {
  error "floorplan.tcl: no cells of u_east_edge"
}

# Synthesis names only the registers after their module, so the gate that
# applies the reset to a valid bit is found as the sole driver of its D pin.
# Left out, it would follow the reset net to the top region and take the
# branch unit's wire there and back.
set members 0
foreach flop $east_flops {
  $east_group addInst $flop
  incr members
  set net [[$flop findITerm D] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$driver getMaster] getType] ne "CORE" ||
        [regexp {^(SDF|DFF)} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      continue
    }
    $east_group addInst $driver
    incr members
  }
}
set east_region [[$east_group getRegion] getBoundaries]
utl::report [format "Channel from x = %.3f to %.3f um holds %d cells of u_east_edge" \
  [ord::dbu_to_microns [[lindex $east_region 0] xMin]] [ord::dbu_to_microns [[lindex $east_region 0] xMax]] $members]

# end channels
# The top's logic belongs in the top region, so soft blockages keep the global
# placer out of the west and east channels, which are left for repair buffers.
set core [$block getCoreArea]
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind in {west east}} {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [$core yMin] \
      [expr {round($x1 * $dbu)}] [$core yMax]]
    $blockage setSoft
  }
}
