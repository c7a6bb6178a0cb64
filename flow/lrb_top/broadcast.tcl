# Broadcast chains: one wire a bit over each lane, repeated in the channels

# The broadcast reaches four lanes on each side. Left to the placer and the
# repair, each lane gets its own copy from the top region, and up to three
# copies of every bit then share the corridor over the inner lanes. Instead
# each bit runs as a chain: a repeater at the inner edge of every lane but the
# last drives that lane's pin and the next repeater, one lane farther out.
# The repeaters are held in their channels. Their nets are kept from later
# repair, so that the chains keep their shape, while the repeaters themselves
# may still be sized (a hop over a crowded corridor can need more than BUFx4).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

set lanes [strip_lanes]
set chains {west {3 2 1 0} east {4 5 6 7}}

# Broadcast nets: the same net on the broadcast pins of every lane.
set broadcast {}
dict for {index inst} $lanes {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match cmd_* $pin] && $pin ni {rst_n scan_en test_mode}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set broadcast [$net getName] $index $iterm
    }
  }
}

# channel regions
# The part of each channel between two lanes that faces the corridor is a
# region that holds its repeaters, next to the lane pins they drive. It is
# exclusive during global placement, which keeps the top's logic out, and
# place_done.tcl removes it afterwards for the repair's buffers. Soft
# blockages keep the global placer out of the rest of the channel, which is
# left for repair buffers too.
lassign [strip_corridor] band_y0 band_y1
set core [$block getCoreArea]
set fences {}
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind ne "channel"} {
    continue
  }
  set channel_x0 [expr {round($x0 * $dbu)}]
  set channel_x1 [expr {round($x1 * $dbu)}]
  set fence [odb::dbRegion_create $block "broadcast_[llength $fences]"]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence $channel_x0 [expr {round($band_y0 * $dbu)}] $channel_x1 [expr {round($band_y1 * $dbu)}]
  lappend fences [list $x0 $x1 [odb::dbGroup_create $fence "broadcast_[llength $fences]"]]
  foreach {y0 y1} [list [$core yMin] [expr {round($band_y0 * $dbu)}] [expr {round($band_y1 * $dbu)}] [$core yMax]] {
    [odb::dbBlockage_create $block $channel_x0 $y0 $channel_x1 $y1] setSoft
  }
}

proc channel_group {x fences} {
  foreach fence $fences {
    lassign $fence x0 x1 group
    if {$x >= $x0 && $x <= $x1} {
      return $group
    }
  }
  return ""
}

# Loads of a net in the top itself, apart from the lanes.
proc own_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "lrb_lane"} {
      incr loads
    }
  }
  return $loads
}

set repeaters 0
set roots 0
set kept {}
dict for {name taps} $broadcast {
  if {[dict size $taps] != 8} {
    continue
  }
  set net [$block findNet $name]

  # The chains are kept from repair, so a net that also feeds more than a few
  # of the top's own cells (the synchronized reset, the pool mask) gets a
  # repeater of its own at the root of its chains, and the repair can still
  # buffer the top's side. So does a net that a port drives (test_mode),
  # which would otherwise get no port buffer and reach both inner channels
  # from the port's own driver (356 ps of slew against 320).
  if {[own_loads $net] > 4 || [llength [$net getBTerms]] > 0} {
    set label [string map {[ _ ] {}} "broadcast_root_[[[dict get $taps 0] getMTerm] getName]"]
    set root [odb::dbInst_create $block $repeater_master $label]
    set root_net [odb::dbNet_create $block ${label}_net]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    dict for {index tap} $taps {
      $tap disconnect
      $tap connect $root_net
    }
    lappend kept $root_net
    set net $root_net
    incr roots
  } else {
    lappend kept $net
  }

  dict for {side order} $chains {
    set feed $net
    foreach index [lrange $order 0 end-1] {
      set tap [dict get $taps $index]
      set pin [[$tap getMTerm] getName]
      set label [string map {[ _ ] {}} "broadcast_${index}_$pin"]
      set repeater [odb::dbInst_create $block $repeater_master $label]
      set output [odb::dbNet_create $block ${label}_net]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $output
      $tap disconnect
      $tap connect $output
      lappend kept $output

      # The repeater at lane 3's and lane 4's inner edge stands in the inner
      # channel, which the top's logic shares; the others keep to their region.
      set lane_box [[dict get $lanes $index] getBBox]
      set edge [expr {$side eq "west" ? [$lane_box xMax] + $dbu : [$lane_box xMin] - $dbu}]
      set group [channel_group [expr {$edge / double($dbu)}] $fences]
      if {$group ne ""} {
        $group addInst $repeater
      }
      set feed $output
      incr repeaters
    }
    # the outermost lane hangs on the last repeater
    set last [dict get $taps [lindex $order end]]
    $last disconnect
    $last connect $feed
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
utl::report "Broadcast: [dict size $broadcast] nets, $roots root repeaters, $repeaters repeaters in the channels"
