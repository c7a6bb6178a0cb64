# Global placement done: scan chains of the top's own flops, then the channels freed for repair

# The lanes' chains run straight from their scan ports. The top's own flops
# form four chains on clk and one on hclk.
source $::env(SCAN_STITCH_TCL)
source [file join $::env(TOP_FLOW) port_nets.tcl]

# The legalizer keeps every other cell out of a region, whatever its type, so
# the channel regions go once the repeaters and east-edge registers are
# placed. Those cells then stay in their channels, where the global placer
# put them.
set removed 0
foreach region [[ord::get_db_block] getRegions] {
  if {[string match broadcast_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr removed
  }
}
utl::report "Removed $removed channel regions"

# spare clusters, once the channels are open to every cell
source [file join $::env(TOP_ROOT) flow common spares.tcl]
