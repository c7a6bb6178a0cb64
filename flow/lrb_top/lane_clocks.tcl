# Lane clock pins centred between their ports' hold checks

# A lane's north and south pins meet the top's ports with no room for a hold
# buffer, so hold between the ports and the lane rests on the lane's clock
# alone: a later clock helps its outputs and hurts its inputs. The tree can
# leave a lane 20 ps off the top's mean arrival, which is more than either
# check has to spare. Each lane's clock pin is therefore hung again, from the
# tree net a few levels up or from its own leaf net, through a buffer and up
# to three delay buffers, whichever centres the lane best between its input
# and output hold slack at the fast corner.
source [file join $::env(TOP_FLOW) strip.tcl]
set levels 4
set delays 3

# The nets above a clock pin, from its own net up to the given number of buffers.
proc tree_nets {net levels} {
  set nets [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

# Hang the pin from a net through a BUFx4 and some BUFx2 delay buffers;
# returns the new cells and nets. The delay buffers stand beside the pin. A
# source high in the tree can lie 270 um from the lane, and a BUFx4 at the
# pin then sees 326 ps of slew against the limit of 320, so the BUFx4 stands
# halfway, in the nearest channel or the top region, and splits the wire.
proc hang {pin source count location} {
  set block [ord::get_db_block]
  set hang_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name [string map {/ _} [[$pin getInst] getName]]
  set made {}
  set feed $source
  set halfway [halfway $source $location]
  for {set index 0} {$index <= $count} {incr index} {
    set master [expr {$index == 0 ? $hang_master : $delay_master}]
    set cell [odb::dbInst_create $block $master "${name}_clock_$index"]
    set net [odb::dbNet_create $block "${name}_clock_net_$index"]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    if {$index == 0} {
      $cell setLocation {*}$halfway
    } else {
      $cell setLocation {*}$location
    }
    $cell setPlacementStatus PLACED
    lappend made $cell $net
    set feed $net
  }
  $pin disconnect
  $pin connect $feed
  return $made
}

# The point halfway from a net's driver to a location, moved along x into
# the nearest region that has rows beside the lanes.
proc halfway {net location} {
  lassign $location x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set x [expr {([lindex [[$iterm getInst] getLocation] 0] + $x) / 2}]
    }
  }
  set best ""
  foreach region [strip_regions] {
    lassign $region kind x0 x1
    if {$kind eq "lane"} {
      continue
    }
    set low [ord::microns_to_dbu [expr {$x0 + 0.5}]]
    set high [ord::microns_to_dbu [expr {$x1 - 1.5}]]
    set inside [expr {min(max($x, $low), $high)}]
    if {$best eq "" || abs($inside - $x) < abs([lindex $best 0] - $x)} {
      set best [list $inside $y]
    }
  }
  return $best
}

proc unhang {pin made original} {
  $pin disconnect
  $pin connect $original
  foreach {cell net} $made {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

global_connect
dict for {index inst} [strip_lanes] {
  set lane [$inst getName]
  set pin [$inst findITerm clk]
  set original [$pin getNet]
  set box [$pin getBBox]
  set edge [expr {$index < 4 ? [[$inst getBBox] xMax] + [ord::microns_to_dbu 1] :
    [[$inst getBBox] xMin] - [ord::microns_to_dbu 2]}]
  set location [list $edge [$box yMin]]

  lassign [lane_hold $lane] into from
  set best [list [expr {min($into, $from)}] -1 0]
  set start [list $into $from]
  foreach source [tree_nets $original $levels] {
    for {set count 0} {$count <= $delays} {incr count} {
      set made [hang $pin $source $count $location]
      estimate_parasitics -placement
      lassign [lane_hold $lane] into from
      if {min($into, $from) > [lindex $best 0]} {
        set best [list [expr {min($into, $from)}] $source $count]
      }
      unhang $pin $made $original
    }
  }

  # The chosen hang stays, and a leaf buffer left without a load goes.
  lassign $best worst source count
  if {$source ne -1} {
    hang $pin $source $count $location
    if {[llength [$original getITerms]] == 1} {
      set leaf [[lindex [$original getITerms] 0] getInst]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $original
    }
  }
  estimate_parasitics -placement
  lassign [lane_hold $lane] into from
  utl::report [format "%s clock: hold into the lane %.1f ps, out of it %.1f ps (were %.1f and %.1f)" \
    $lane $into $from {*}$start]
}
global_connect
