# Top-level pins, placed from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x0 [expr {[$die xMin] / double($dbu)}]
set ::die_y0 [expr {[$die yMin] / double($dbu)}]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]

# Spread ports evenly over one stretch of an edge, in name order. Every pin
# is 0.3 um long, lies inside the die and sits on a track of its layer, since
# the kit allows wires in a layer's own direction only on its tracks.
proc spread_pins {names edge layer from to} {
  global die_x0 die_y0 die_x1 die_y1
  set names [lsort -dictionary $names]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {N S} ? [$grid getGridX] : [$grid getGridY]}]
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set step [expr {($to - $from) / $count}]
  if {$step < $pitch} {
    error "pins.tcl: $count pins on $layer do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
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

# A port that meets a lane pin near the lane's north or south edge stands on
# the die edge straight above or below that pin, on its layer and track. The
# lane sets such pins a little in from its edge and leaves a hole in its
# obstruction up to the edge, so the router draws a short wire of the top's
# own between the two.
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
    if {[$lane_box yMax] - [$pin_box yMax] < $dbu} {
      set y [expr {$::die_y1 - 0.15}]
    } elseif {[$pin_box yMin] - [$lane_box yMin] < $dbu} {
      set y [expr {$::die_y0 + 0.15}]
    } else {
      continue
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set width [expr {[$pin_box dx] / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer [pin_layer [$iterm getMTerm]] -location [list $x $y] \
      -pin_size [list $width 0.3]
    lappend placed [$bterm getName]
    break
  }
}
utl::report "Placed [llength $placed] pins over and under their lanes"

# The wire between such a port and its lane pin lies over the lane, with no
# room for a cell, so the repair keeps off it. A port that also feeds the
# top's own cells could not be wired there at all.
foreach name $placed {
  set net [[$block findBTerm $name] getNet]
  if {[llength [$net getITerms]] != 1} {
    error "pins.tcl: port $name meets a lane pin and feeds other cells too"
  }
  $net setDoNotTouch 1
}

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
