# Global placement done: free the channels for the repair's buffers

# The legalizer keeps every other cell out of a region, whatever its type, so
# the channel regions go once the repeaters are placed. The repeaters then
# stay in their channels, where the global placer put them.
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
