# Top-level pins, placed from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x0 [expr {[$die xMin] / double($dbu)}]
set ::die_y0 [expr {[$die yMin] / double($dbu)}]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]

# Spread ports evenly over one stretch of an edge, in name order. Every pin
# is 0.3 um long and lies inside the die.
proc spread_pins {names edge layer from to} {
  global die_x0 die_y0 die_x1 die_y1
  set names [lsort -dictionary $names]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      N { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_y1 - 0.15}]] -pin_size {0.024 0.3} }
      S { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_y0 + 0.15}]] -pin_size {0.024 0.3} }
      W { place_pin -pin_name $name -layer $layer -location [list [expr {$die_x0 + 0.15}] $along] -pin_size {0.3 0.024} }
      E { place_pin -pin_name $name -layer $layer -location [list [expr {$die_x1 - 0.15}] $along] -pin_size {0.3 0.024} }
    }
    incr index
  }
}

# The pins on the west and east edges stand in the lanes' M6 corridor, since
# those wires cross the lanes there.
source [file join [file dirname [info script]] strip.tcl]
lassign [strip_corridor] band_y0 band_y1

# top region
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind eq "top"} {
    set top_x0 $x0
    set top_x1 $x1
  }
}

# Ports that meet a lane pin on the lane's north or south edge stand right
# above or below that pin, on its layer, so that the two pins overlap and need
# no wire.
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "lrb_lane"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set lane_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set layer [pin_layer [$iterm getMTerm]]
    if {[$pin_box yMax] == [$lane_box yMax]} {
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$::die_y1 - 0.15}]] -pin_size {0.024 0.3}
      lappend placed [$bterm getName]
      break
    }
    if {[$pin_box yMin] == [$lane_box yMin]} {
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$::die_y0 + 0.15}]] -pin_size {0.024 0.3}
      lappend placed [$bterm getName]
      break
    }
  }
}
utl::report "Placed [llength $placed] pins over their lanes"

# remaining ports by interface
set east {}
set west {}
set north {}
set south {}
set other {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    bru_* { lappend east $name }
    ahb_* - hclk - hresetn { lappend west $name }
    ren_* { lappend south $name }
    dec_* - clk - rst_n - scan_en - test_mode - scan_in* - scan_out* { lappend north $name }
    default { lappend other $name }
  }
}
if {[llength $other]} {
  error "pins.tcl: no edge for [join $other {, }]"
}

# east edge, branch unit
spread_pins $east E M4 $band_y0 $band_y1

# west edge, AHB-Lite
spread_pins $west W M4 $band_y0 $band_y1

# top region, north and south
set margin 1.0
spread_pins $north N M5 [expr {$top_x0 + $margin}] [expr {$top_x1 - $margin}]
spread_pins $south S M5 [expr {$top_x0 + $margin}] [expr {$top_x1 - $margin}]
