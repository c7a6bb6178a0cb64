# Strip layout shared by the floorplan, pin and grid scripts

# channel widths in um, from the flow settings
set ::outer_channel $::env(OUTER_CHANNEL)
set ::lane_channel $::env(LANE_CHANNEL)
set ::inner_channel $::env(INNER_CHANNEL)

# Lane instances by index, found by their cell.
proc strip_lanes {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lrb_lane" && [regexp {u_lane(\d)$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  if {[dict size $lanes] != 8} {
    error "strip.tcl: found [dict size $lanes] lane instances, expected u_lane0 to u_lane7"
  }
  return [lsort -stride 2 -integer -index 0 $lanes]
}

# Regions from west to east as {kind x0 x1} in um, read from the placed lanes:
# west, lane, channel (between two lanes), inner (beside the top region), top
# or east.
proc strip_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set regions {}
  set x [expr {[$core xMin] / double($dbu)}]
  dict for {index inst} [strip_lanes] {
    set box [$inst getBBox]
    set lane_x0 [expr {[$box xMin] / double($dbu)}]
    set lane_x1 [expr {[$box xMax] / double($dbu)}]
    if {$index == 0} {
      lappend regions [list west $x $lane_x0]
    } elseif {$index == 4} {
      lappend regions [list inner $x [expr {$x + $::inner_channel}]]
      lappend regions [list top [expr {$x + $::inner_channel}] [expr {$lane_x0 - $::inner_channel}]]
      lappend regions [list inner [expr {$lane_x0 - $::inner_channel}] $lane_x0]
    } else {
      lappend regions [list channel $x $lane_x0]
    }
    lappend regions [list lane $lane_x0 $lane_x1]
    set x $lane_x1
  }
  lappend regions [list east $x [expr {[$core xMax] / double($dbu)}]]
  return $regions
}

# The lanes' M6 corridor as {y0 y1} in um: the widest gap in the lane
# abstract's M6 obstruction, where the lanes stand.
proc strip_corridor {} {
  set block [ord::get_db_block]
  set inst [dict get [strip_lanes] 0]
  set master [$inst getMaster]
  set m6 [[ord::get_db_tech] findLayer M6]
  set edges [list [$master getHeight] [$master getHeight]]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= 0 && [$box xMax] >= [$master getWidth]} {
      lappend edges [$box yMin] [$box yMax]
    }
  }
  set gap {0 0}
  set covered 0
  foreach {low high} [lsort -integer -stride 2 -index 0 $edges] {
    if {$low - $covered > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list $covered $low]
    }
    set covered [expr {max($covered, $high)}]
  }
  lassign $gap low high
  if {[ord::dbu_to_microns [expr {$high - $low}]] < 40.0} {
    error "strip.tcl: the lane abstract has no M6 corridor"
  }
  set lane_y [[$inst getBBox] yMin]
  set low [expr {$lane_y + $low}]
  set high [expr {$lane_y + $high}]

  # The lanes stand at full height, so the corridor must lie at the die's
  # mid-height, within one M6 track.
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  if {abs(($low + $high) / 2 - $middle) > [ord::microns_to_dbu 0.064]} {
    error [format "strip.tcl: corridor %.3f to %.3f um is off the die's mid-height" \
      [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
  }
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# Layer of a cell pin's first shape.
proc pin_layer {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        return [$layer getName]
      }
    }
  }
  error "strip.tcl: pin [$mterm getName] has no shape"
}

# Worst hold slack from the ports into one lane and from the lane to the
# ports, as {into from} in ps.
proc lane_hold {lane} {
  set cell [get_cells $lane]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set into [lindex [find_timing_paths -from [all_inputs] -to $inputs -path_delay min] 0]
  set from [lindex [find_timing_paths -from $outputs -to [all_outputs] -path_delay min] 0]
  return [list [get_property $into slack] [get_property $from slack]]
}

# delay buffers in a lane's clock hang (lane_clocks.tcl), after its BUFx4
proc lane_hang_delays {lane} {
  set block [ord::get_db_block]
  set label [string map {/ _} $lane]
  set count 0
  while {[$block findInst "${label}_clock_[expr {$count + 1}]"] ne "NULL"} {
    incr count
  }
  return $count
}
