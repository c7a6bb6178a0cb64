# Abstract of a level for the level above: LEF, and the Liberty view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(ABSTRACT_DIR)
set stage $::env(FLOW_STAGE)
set routed [string match 6_* $stage]
file mkdir $views

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# parasitics
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/abstract_$view_corner.spef
  read_spef $::env(RESULTS_DIR)/abstract_$view_corner.spef
} else {
  estimate_parasitics -placement
}

# constraints
# The SDC is read without its driving cells, which the view would otherwise
# count into every input arc. After the tree its port delays count from the
# mean arrival, as in the flow's later stages.
set source [open $::env(FLOW_SDC)]
set sdc [open $::env(RESULTS_DIR)/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
if {[regexp {^[456]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(RESULTS_DIR)/abstract.sdc

# timing view
# Views from placement, before the clock tree and routing, serve only the
# first placement above, and their library names say "trial".
if {$routed} {
  set library ${design}_$view_corner
} else {
  set library ${design}_trial_$view_corner
}
write_timing_model -library_name $library $views/${design}_$view_corner.lib
puts "Timing view $library of $design from $stage: $views/${design}_$view_corner.lib"

if {$view_corner ne "slow"} {
  exit
}

# obstructions
# The level above may route over the lane on M6 inside the corridor alone.
# Every routing layer up to M5 is blocked over the whole die, and M6 outside
# the corridor, except round the pins. The supply pins' stubs at the rail
# ends on M1 and M2 get no hole, since the top never lands on them.
set block [ord::get_db_block]
set die [$block getDieArea]
set corridor {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set corridor [list [$die xMin] [$box yMin] [$die xMax] [$box yMax]]
  }
}
if {$corridor eq ""} {
  error "abstract: no corridor obstruction on M6"
}

# Each hole is wider than its pin on every side by the spacing that the
# layer's table gives a wide shape, because the router spaces a wire from the
# obstruction as from wide metal (0.072 um on M4, three times the minimum
# spacing). With minimum-spacing holes the top's wires to the pins broke it.
set wide [expr {min([$die dx], [$die dy])}]
set holes [dict create]
set signal_holes {}
set pin_boxes [dict create]
dict set holes M6 [list $corridor]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne "M6"} {
        continue
      }
      set space [$layer getSpacing $wide $wide]
      set hole [list \
        [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
        [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]

      # A signal pin that stands inside the edge keeps its hole open out to
      # the north or south edge, where the wire from the level above comes
      # in. Only those edges have inset pins. A pin in a corner must not open
      # towards the side edge, since its M5 track then stays blocked.
      if {!$supply} {
        set south [expr {[$box yMin] - [$die yMin]}]
        set north [expr {[$die yMax] - [$box yMax]}]
        set west [expr {[$box xMin] - [$die xMin]}]
        set east [expr {[$die xMax] - [$box xMax]}]
        if {min($south, $north, $west, $east) > 0} {
          if {$south <= $north} {
            lset hole 1 [$die yMin]
          } else {
            lset hole 3 [$die yMax]
          }
        }
        lappend signal_holes [list [$layer getName] [[$bterm getNet] getName] $hole]
        dict lappend pin_boxes [[$bterm getNet] getName] \
          [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      dict lappend holes [$layer getName] $hole
    }
  }
}

# The die less the holes is cut into vertical slabs at every hole's side,
# and each slab into the spans between the holes that cross it. Neighbouring
# slabs with the same spans are joined.
proc blocked_rects {die holes} {
  set xs [list [$die xMin] [$die xMax]]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  set open_spans {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $hx1 >= $x1} {
        lappend cuts [list $hy0 $hy1]
      }
    }
    set spans {}
    set y [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $y} {
        lappend spans [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
      lappend spans [list $y [$die yMax]]
    }
    if {$spans eq $open_spans && $open ne ""} {
      continue
    }
    if {$open ne ""} {
      foreach span $open_spans {
        lappend rects [list $open [lindex $span 0] $x0 [lindex $span 1]]
      }
    }
    set open $x0
    set open_spans $spans
  }
  foreach span $open_spans {
    lappend rects [list $open [lindex $span 0] [$die xMax] [lindex $span 1]]
  }
  return $rects
}

# lane metal in the holes
# The level above may run a wire of another net into a hole up to the edge,
# where lane wires end as close as 0.033 um inside it (M4 wants 0.040 from
# end to end). Every lane shape of another net that reaches into a hole is
# copied into the obstruction at its own size, so the router keeps the
# layer's rules for narrow metal from it. Bloated by a spacing the copy
# would count as wide metal and close the pin's own track. A wire that
# leaves a pin of its own net stays open, since it can only be reached
# through that pin and its copy would cover the pin. Only the inner edge's M4
# pins need this. The holes of the inset M5 pins are kept clear by the lane's
# own blockage, and copies there (a via landing 0.023 um past a pin's end)
# left the top's router with end-of-line faults it could not mend.
set copy_layers {M4}
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] \
        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

set reach 0
foreach entry $signal_holes {
  lassign [lindex $entry 2] x0 y0 x1 y1
  set reach [expr {max($reach, min($x1 - [$die xMin], [$die xMax] - $x0, $y1 - [$die yMin], [$die yMax] - $y0))}]
}
set covers [dict create]
set covered 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      lappend boxes {*}[shape_boxes $shape]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set own_pins {}
  if {[dict exists $pin_boxes [$net getName]]} {
    set own_pins [dict get $pin_boxes [$net getName]]
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {min($x0 - [$die xMin], [$die xMax] - $x1, $y0 - [$die yMin], [$die yMax] - $y1) >= $reach} {
      continue
    }
    set leaves_pin 0
    foreach pin $own_pins {
      lassign $pin pin_layer px0 py0 px1 py1
      if {$pin_layer eq $layer && $x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
        set leaves_pin 1
      }
    }
    if {$leaves_pin} {
      continue
    }
    foreach entry $signal_holes {
      lassign $entry hole_layer hole_net hole
      lassign $hole hx0 hy0 hx1 hy1
      if {$hole_layer eq $layer && $layer in $copy_layers && $hole_net ne [$net getName] && $x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
        dict lappend covers $layer [list $x0 $y0 $x1 $y1]
        incr covered
        break
      }
    }
  }
}
puts "abstract: $covered lane shapes of other nets in the pin holes kept under the obstruction"

set lines [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6} {
  set layer_holes {}
  if {[dict exists $holes $layer]} {
    set layer_holes [dict get $holes $layer]
  }
  lappend lines "    LAYER $layer ;"
  set rects [blocked_rects $die $layer_holes]
  if {[dict exists $covers $layer]} {
    lappend rects {*}[lsort -unique [dict get $covers $layer]]
  }
  foreach rect $rects {
    lappend lines "      RECT [join [lmap value $rect {ord::dbu_to_microns $value}] { }] ;"
  }
}
lappend lines "  END"

# The tool's own abstract gives the pins and size; its obstructions are
# replaced by the ones above.
write_abstract_lef $views/$design.lef.tmp
set handle [open $views/$design.lef.tmp]
set text [read $handle]
close $handle
file delete $views/$design.lef.tmp
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $design" $text]
if {$start < 0 || $end < 0} {
  error "abstract: no OBS section in the written LEF"
}
set first_end [string last "\n  END" [string range $text 0 $end]]
set text "[string range $text 0 $start][join $lines \n][string range $text $first_end+6 end]"
set handle [open $views/$design.lef w]
puts -nonewline $handle $text
close $handle
puts "LEF of $design from $stage: $views/$design.lef"
