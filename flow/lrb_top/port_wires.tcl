# Wires between the die-edge ports and the lanes' north and south pins

# Each such port stands on the die edge and its lane pin a little inside the
# lane, so the net must have a routed wire of its own. A net left whole only
# by touching shapes has no wire, and sign-off then finds no parasitics on it.
set block [ord::get_db_block]
set die [$block getDieArea]
set checked 0
set faults {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {[[[$iterm getInst] getMaster] getName] ne "lrb_lane"} {
    continue
  }
  set lane_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  if {[$lane_box yMax] - [$pin_box yMax] >= [ord::microns_to_dbu 1.0] &&
      [$pin_box yMin] - [$lane_box yMin] >= [ord::microns_to_dbu 1.0]} {
    continue
  }
  incr checked
  set port_box [$bterm getBBox]
  if {[$port_box yMax] != [$die yMax] && [$port_box yMin] != [$die yMin]} {
    lappend faults "[$bterm getName] is not on the die edge"
  } elseif {[$net getWire] eq "NULL"} {
    lappend faults "[$bterm getName] has no wire to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
foreach fault [lrange $faults 0 9] {
  utl::report "port wire: $fault"
}
if {$checked == 0 || [llength $faults] > 0} {
  error "port_wires.tcl: [llength $faults] of $checked ports over and under the lanes lack a wire or an edge position"
}
utl::report "All $checked ports over and under the lanes are on the die edge and wired to their lane pins"
