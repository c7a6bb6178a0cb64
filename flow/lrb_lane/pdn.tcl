# Lane power grid: M1 and M2 rails, M5 straps, M6 straps outside the corridor as supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# corridor
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set corridor_low [ord::dbu_to_microns [$box yMin]]
    set corridor_high [ord::dbu_to_microns [$box yMax]]
  }
}
if {![info exists corridor_low]} {
  error "pdn: no corridor obstruction on M6"
}
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# south pins off the edge
# The south pins are taken off while the grid is built and put back in
# pdn_done.tcl, before the pin inset. At the edge, 288 nm apart, they kept
# every M5 strap off the VSS rail along the south edge, and the grid builder
# then fed that rail through a 24 nm strap whose via to M6 M5 does not
# enclose (V5.M5.EN.1).
set die [$block getDieArea]
set ::lane_south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend ::lane_south_pins [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
      }
    }
  }
}

# standard cells
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps carry the corridor band's current 25 um from the nearest M6
# strap, which sets the lane's static drop. At 0.12 um they dropped 0.70%
# against the 0.5% share, so they are 0.216 um wide.
add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 supply pins
# Pairs of straps at 5.4 um fill the bands south and north of the corridor,
# with the pair nearest the corridor 0.5 um from its edge, so that no cell is
# more than about 25 um from one. The top's M7 straps land on them.
set pitch 5.4
set margin 0.5
set pair [expr {2 * 0.288 + 0.096}]
set south_pairs [expr {int(($corridor_low - $margin - $pair) / $pitch) + 1}]
set south_offset [expr {$corridor_low - $margin - $pair - ($south_pairs - 1) * $pitch}]
set north_pairs [expr {int(($height - $corridor_high - $margin - $pair) / $pitch) + 1}]
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $south_offset \
  -number_of_straps $south_pairs
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
  -offset [expr {$corridor_high + $margin}] -number_of_straps $north_pairs

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# macros
# The macro's supply pins are M4 bars across its width, met by the M5 straps.
# The vias' M4 landings are cut from 0.096 to 0.072 um after the grid is
# built (pdn_done.tcl), because no option keeps the builder from filling the
# whole bar.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeram_32x46 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macro -layers {M4 M5}
