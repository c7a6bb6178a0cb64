# Nets that keep the name of a port they no longer reach

# Synthesis names a net after the port it drives, and a shared tie net after
# the first of its ports (scan_out[40] together with a lane's lane_index
# bit). Once a port buffer or a scan chain gives the port a net of its own,
# the old net still bears the port's name, and the written netlist then
# drives the port twice. Such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name [string map {[ _ ] {}} "[$bterm getName]_former"]
    $net rename $name
    incr renamed
  }
}
utl::report "Renamed $renamed nets that no longer reach the port they are named after"
