# Lane pin inset: north and south pins stand inside the edge

# Each north and south pin moves inward by the inset, so that the top draws
# a wire of its own from its port at the die edge to the lane pin. Without
# that wire the two shapes only abut and the net has no parasitics. The
# move comes after the power grid, because the grid builder keeps its
# straps clear of every pin and, with the pins at the inset, cut the first
# rows' rails off the grid.
set block [ord::get_db_block]
set die [$block getDieArea]
set inset [ord::microns_to_dbu $::env(LANE_PIN_INSET)]

# supply shapes by layer
set supply [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend supply [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# The macros count as shapes on every layer.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set bounds [$inst getBBox]
    lappend macros [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  }
}

proc clear_of {shapes x0 y0 x1 y1 space} {
  foreach shape $shapes {
    lassign $shape left bottom right top
    if {$left < $x1 + $space && $x0 - $space < $right && $bottom < $y1 + $space && $y0 - $space < $top} {
      return 0
    }
  }
  return 1
}

# north and south pins
set pins {}
set taken [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        continue
      }
      lappend pins [list $bpin $box $edge]
      dict set taken $edge [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
}

# The pin and its track out to the edge keep the wide-metal spacing from the
# straps and the macros. A pin too near either moves to the nearest free
# track of its edge.
set moved 0
foreach pin $pins {
  lassign $pin bpin box edge
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set length [expr {[$box yMax] - [$box yMin]}]
  set space [$layer getSpacing [$die dx] [$die dy]]
  set shapes $macros
  if {[dict exists $supply [$layer getName]]} {
    lappend shapes {*}[dict get $supply [$layer getName]]
  }
  if {$edge eq "north"} {
    set pin_low [expr {[$die yMax] - $inset - $length}]
    set reach [list $pin_low [$die yMax]]
  } else {
    set pin_low [expr {[$die yMin] + $inset}]
    set reach [list [$die yMin] [expr {$pin_low + $length}]]
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set tracks [lsort -integer -command [list apply {{centre a b} {
    expr {abs($a - $centre) - abs($b - $centre)}
  }} $centre] [[$block findTrackGrid $layer] getGridX]]
  set found {}
  foreach track $tracks {
    if {$track != $centre && [dict exists $taken $edge $track]} {
      continue
    }
    set x0 [expr {$track - $width / 2}]
    if {$x0 < [$die xMin] || $x0 + $width > [$die xMax]} {
      continue
    }
    if {[clear_of $shapes $x0 [lindex $reach 0] [expr {$x0 + $width}] [lindex $reach 1] $space]} {
      set found $track
      break
    }
  }
  if {$found eq ""} {
    error "pin inset: no free track for [[$bpin getBTerm] getName]"
  }
  if {$found != $centre} {
    dict unset taken $edge $centre
    dict set taken $edge $found 1
    incr moved
  }
  set x0 [expr {$found - $width / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x0 $pin_low [expr {$x0 + $width}] [expr {$pin_low + $length}]

  # The lane's own wiring stays off the pin's hole out to the edge, where
  # the top's wire will run. The hole is a wide spacing wider than the pin on
  # either side, and a lane wire left on the next track shows in the abstract
  # as an obstruction that shuts the pin in (ren_uop[70] had no access point
  # at the top). The blockage stops a wide spacing short of the pin, because
  # the router takes a pin that touches a blockage for a short and then
  # jogged the pin's wire round it.
  set left [expr {max([$die xMin], $x0 - $space)}]
  set right [expr {min([$die xMax], $x0 + $width + $space)}]
  if {$edge eq "north"} {
    odb::dbObstruction_create $block $layer $left [expr {$pin_low + $length + $space}] $right [$die yMax]
  } else {
    odb::dbObstruction_create $block $layer $left [$die yMin] $right [expr {$pin_low - $space}]
  }
}
puts "Pin inset: [llength $pins] pins [ord::dbu_to_microns $inset] um inside the edge, $moved of them to another track clear of the straps and macros"
