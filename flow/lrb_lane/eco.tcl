# Lane change in metal: the south edge rail's narrow VSS strap gets a via to M6 that M5 encloses

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

# narrow strap
# The grid builder squeezed exactly one M5 strap narrower than the 0.216 um
# straps between the south pins ren_uop[23] and ren_uop[24]. It alone feeds
# the VSS rail along the south edge, so it stays, and only its via changes.
set strap_width [ord::microns_to_dbu 0.216]
set narrow {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m5 && [$sbox getDX] < $strap_width} {
        lappend narrow [list $net $sbox]
      }
    }
  }
}
if {[llength $narrow] != 1} {
  error "eco: [llength $narrow] M5 supply wires narrower than the straps, exactly one expected"
}
lassign [lindex $narrow 0] net strap
if {[$net getName] ne "VSS"} {
  error "eco: the narrow M5 strap is on [$net getName], not VSS"
}

set left_pin [[[$block findBTerm {ren_uop[23]}] getBBox] xMax]
set right_pin [[[$block findBTerm {ren_uop[24]}] getBBox] xMin]
if {[$strap xMin] <= $left_pin || [$strap xMax] >= $right_pin} {
  error "eco: the narrow strap at x = [ord::dbu_to_microns [$strap xMin]] um is not between ren_uop\[23\] and ren_uop\[24\]"
}
if {[$strap yMin] > [$die yMin]} {
  error "eco: the narrow strap does not reach the south edge rail"
}
puts "Narrow strap: VSS on M5, [ord::dbu_to_microns [$strap getDX]] um wide, from ([ord::dbu_to_microns [$strap xMin]], [ord::dbu_to_microns [$strap yMin]]) to ([ord::dbu_to_microns [$strap xMax]], [ord::dbu_to_microns [$strap yMax]]) um"

# its via to M6
set vias {}
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
      continue
    }
    set via [$sbox getBlockVia]
    if {[$via getBottomLayer] ne $m5 || [$via getTopLayer] ne $m6} {
      continue
    }
    lassign [$sbox getViaXY] x y
    if {$x > [$strap xMin] && $x < [$strap xMax] && $y > [$strap yMin] && $y < [$strap yMax]} {
      lappend vias [list $swire $sbox]
    }
  }
}
if {[llength $vias] != 1} {
  error "eco: [llength $vias] vias from the narrow strap to M6, exactly one expected"
}
lassign [lindex $vias 0] swire old
set params [[$old getBlockVia] getViaParams]
if {[$params getXCutSize] != [$strap getDX] || [$params getXBottomEnclosure] != 0 || [$params getYBottomEnclosure] != 0} {
  error "eco: the via [[$old getBlockVia] getName] is not the unenclosed one"
}

# replacement
# The default routing via has a 24 by 32 nm cut, and its M5 reaches 11 nm
# past the cut at both ends, which the enclosure rule asks for. Its M6 lies
# inside the strap.
set new [$tech findVia VIA56]
lassign [$old getViaXY] x y
set half_height [expr {[ord::microns_to_dbu 0.054] / 2}]
if {$y - $half_height < [$strap yMin] || $y + $half_height > [$strap yMax]} {
  error "eco: VIA56 at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um would leave the narrow strap"
}
set type [$old getWireShapeType]
set name [[$old getBlockVia] getName]
set before [llength [$swire getWires]]
odb::dbSBox_destroy $old
odb::dbSBox_create $swire $new $x $y $type
if {[llength [$swire getWires]] != $before} {
  error "eco: the VSS wiring changed by more than the one via"
}
puts "Via at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um: $name replaced by VIA56"

# supplies whole
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_db $::env(ECO_OUT_ODB)
