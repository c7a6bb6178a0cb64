# Lane placement along the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

source [file join [file dirname [info script]] strip.tcl]
set lanes [strip_lanes]

set master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]
if {$lane_height > $core_y1 - $core_y0 + 1e-6} {
  error "lanes.tcl: lane height $lane_height um exceeds the core height [expr {$core_y1 - $core_y0}] um"
}

# Lanes 0 to 3 count from the west edge, lanes 4 to 7 from the east edge, and
# the top region takes what is left between the two inner channels.
set lane_x {}
for {set index 0} {$index < 4} {incr index} {
  dict set lane_x $index [expr {$core_x0 + $::outer_channel + $index * ($lane_width + $::lane_channel)}]
}
for {set index 4} {$index < 8} {incr index} {
  set from_east [expr {7 - $index}]
  dict set lane_x $index [expr {$core_x1 - $::outer_channel - $lane_width - $from_east * ($lane_width + $::lane_channel)}]
}

# The strip must stay 5:1, so its length is five lane heights and the top
# region is what is left.
set site [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]
set strip_length [expr {$core_x1 - $core_x0}]
set channels [expr {2 * $::outer_channel + 2 * $::inner_channel + 6 * $::lane_channel}]
set top_width [expr {$strip_length - 8 * $lane_width - $channels}]
utl::report [format "Strip %.3f um = 5 x %.3f um lane height, %d sites of %.3f um" \
  $strip_length $lane_height [expr {round($strip_length / $site)}] $site]
utl::report [format "Top region %.3f um = %.3f - 8 x %.3f lane width - %.0f um of channels" \
  $top_width $strip_length $lane_width $channels]
if {abs($strip_length - 5 * $lane_height) > $site / 2} {
  error "lanes.tcl: strip [format %.3f $strip_length] um long is not five lane heights"
}
if {$top_width < 30.0} {
  error "lanes.tcl: top region [format %.2f $top_width] um wide, under 30 um"
}

# The lane's north and south pins are on M5, so each lane goes to the nearest
# site where those pins fall on the top's M5 tracks, searching away from the
# top region so that no end channel grows past its width.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]

proc on_m5_track {inst origin pitch} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [pin_layer [$iterm getMTerm]] eq "M5"} {
      set box [$iterm getBBox]
      return [expr {(([$box xMin] + [$box xMax]) / 2 - $origin) % $pitch == 0}]
    }
  }
  error "lanes.tcl: [$inst getName] has no M5 pin"
}

# Lanes 0 to 3 are mirrored so that every inner edge faces the top region.
dict for {index inst} $lanes {
  set orientation [expr {$index < 4 ? "MY" : "R0"}]
  set direction [expr {$index < 4 ? -1 : 1}]
  set sites [expr {([dict get $lane_x $index] - $core_x0) / $site}]
  set sites [expr {$direction < 0 ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
  set x [expr {$sites * $site + $core_x0}]
  for {set step 0} {$step < 64} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation -exact
    if {[on_m5_track $inst $m5_origin $m5_pitch]} {
      break
    }
    set x [expr {$x + $direction * $site}]
  }
  if {$step == 64} {
    error "lanes.tcl: no site puts the pins of [$inst getName] on the M5 tracks"
  }
  $inst setPlacementStatus FIRM
}

# regions as placed, after the snap to the grid
foreach region [strip_regions] {
  lassign $region kind x0 x1
  utl::report [format "%-8s x %8.3f to %8.3f um" $kind $x0 $x1]
}
