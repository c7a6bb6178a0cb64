# Power grid from the bump pads down to the cell rails

set script_dir [file dirname [info script]]
source [file join $script_dir strip.tcl]
source [file join $script_dir bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The corridor band stays free of M6 straps in the channels, so that the
# top's wires keep their tracks from one lane to the next. The blockages
# only steer the grid, and pdn_done.tcl removes them once it is built.
lassign [strip_corridor] corridor_y0 corridor_y1
set ::grid_steering {}
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind in {west channel inner east}} {
    lappend ::grid_steering [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
      [expr {round($x0 * $dbu)}] [expr {round($corridor_y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($corridor_y1 * $dbu)}]]
  }
}

# core grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 in the core grid serves the top region and the channels: a VDD and VSS
# pair about every 5 um, centred in each region, so a 5 um channel holds one
# pair and leaves about three quarters of its M7 tracks for the top's
# vertical wiring. Over the lanes the lane grid below takes M7 instead.
set m7_width 0.544
set m7_spacing 0.384
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind eq "lane"} {
    continue
  }
  set pairs [expr {max(1, int(($x1 - $x0) / 5.0))}]
  set pitch [expr {($x1 - $x0) / $pairs}]
  set first [expr {$x0 - $core_x0 + $pitch / 2 - ($m7_width + $m7_spacing) / 2}]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch \
    -offset $first -number_of_straps $pairs
}

# M8 spreads each bump's current along the strip. Its offset keeps every
# pad edge clear of the strap edges, so each strap under a pad is either
# fully under it or not at all.
set m8_pitch 6.0
set m8_width 1.6
set pad_edges {}
foreach site $::bump_sites {
  lassign $site name net x y
  lappend pad_edges [expr {$y - $pad_size / 2}] [expr {$y + $pad_size / 2}]
}
set best_clearance -1
for {set step 0} {$step < 150} {incr step} {
  set offset [expr {$step * 0.04}]
  set clearance $m8_pitch
  foreach edge $pad_edges {
    foreach strap_edge [list $offset [expr {$offset + $m8_width}] [expr {$offset + $m8_pitch / 2}] [expr {$offset + $m8_pitch / 2 + $m8_width}]] {
      set gap [expr {abs(fmod($edge - $core_y0 - $strap_edge + 10 * $m8_pitch, $m8_pitch))}]
      set clearance [expr {min($clearance, $gap, $m8_pitch - $gap)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set m8_offset $offset
  }
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset

# The kit's rules need the cut pitches given here above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# Over the lanes M7 carries only supply, so it is dense there and reaches
# every M6 supply pin of the lane.
define_pdn_grid -macro -cells {lrb_lane} -name lanes -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.384 -pitch 4.32 -offset 1.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# bump pads, each joined only to the M8 straps of its own net
define_pdn_grid -macro -bump -instances {u_bump_.*} -name bumps -voltage_domains CORE
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
