# Detailed routing done: lane clocks trimmed on extracted wires, then the die-edge ports checked for wires

# The lane clocks were centred between their ports' hold checks on the
# placement's estimate, and the routed clock wires move them again by up to
# about 20 ps. A lane whose outputs now miss hold more than its inputs gets
# delay buffers in front of its clock pin, and the touched nets are routed
# again. Each BUFx2 there gains about 13 ps on the outputs' hold and costs
# about 22 ps on the inputs', since the derates count on a stretch of clock
# path that the top's registers do not share. The count is the one that
# leaves the smaller of the two slacks largest, which can be none when they
# differ by less than 35 ps. A lane whose inputs miss more than its outputs
# loses delay buffers of its hang in the same way, as far as it has any and
# each one gains at least 5 ps, since it routes the clock pin's net again.
source [file join $::env(TOP_FLOW) strip.tcl]

# Extraction would drop the router's patches from this session's database,
# so the wires are extracted in a session of their own, on a copy.
write_db $::env(RESULTS_DIR)/5_2_route_trim.odb
set measured [exec env TRIM_STAGE=5_2_route_trim TRIM_SDC=5_1_grt.sdc \
  $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $::env(TOP_FLOW)/lane_hold.tcl 2>@1]
file delete $::env(RESULTS_DIR)/5_2_route_trim.odb

set plan {}
set removals {}
foreach line [split $measured \n] {
  if {![regexp {^lane_hold (\S+) (\S+) (\S+)$} $line -> name into from]} {
    continue
  }
  set count 0
  for {set trial 1} {$trial <= int(ceil(($into - $from) / 35.0))} {incr trial} {
    if {min($into - 22.0 * $trial, $from + 13.0 * $trial) > min($into - 22.0 * $count, $from + 13.0 * $count)} {
      set count $trial
    }
  }
  set hang_delays [lane_hang_delays $name]
  set removed 0
  for {set trial 1} {$trial <= min($hang_delays, int(ceil(($from - $into) / 35.0)))} {incr trial} {
    if {min($into + 22.0 * $trial, $from - 13.0 * $trial) > min($into + 22.0 * $removed, $from - 13.0 * $removed) + 5.0} {
      set removed $trial
    }
  }
  utl::report [format "%s clock: hold into the lane %.1f ps, out of it %.1f ps, %d delay buffers added, %d of %d removed" \
    $name $into $from [expr {max(0, $count)}] $removed $hang_delays]
  if {$count > 0} {
    dict set plan $name $count
  }
  if {$removed > 0} {
    dict set removals $name $removed
  }
}
if {![regexp {lane_hold} $measured]} {
  error "route_done.tcl: no lane hold figures from the extraction session"
}

# Nets near their slew limit on extracted wires. The global route's
# estimate reads some long broadcast and test-control nets 10 to 20% short
# of extraction, so a few cross the limit only once they are routed.
set slew_nets {}
foreach line [split $measured \n] {
  if {[regexp {^slew_net (\S+) (\S+)$} $line -> name pin]} {
    utl::report "Slew repair after routing: $name (at $pin)"
    dict set slew_nets $name 1
  }
}

if {[dict size $plan] > 0 || [dict size $removals] > 0 || [dict size $slew_nets] > 0} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  global_route -start_incremental

  # The pin moves up the hang, past the removed delay buffers, whose cells
  # and nets go.
  dict for {name removed} $removals {
    set pin [[$block findInst $name] findITerm clk]
    set hang_delays [lane_hang_delays $name]
    set label [string map {/ _} $name]
    $pin disconnect
    for {set index $hang_delays} {$index > $hang_delays - $removed} {incr index -1} {
      set cell [$block findInst "${label}_clock_$index"]
      set net [$block findNet "${label}_clock_net_$index"]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    set feed [$block findNet "${label}_clock_net_[expr {$hang_delays - $removed}]"]
    if {[$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    $pin connect $feed
  }

  # Only the new buffers may move while they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  dict for {name count} $plan {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set feed [$pin getNet]
    set index [string range $name end end]
    set x [expr {$index < 4 ? [[$inst getBBox] xMax] + [ord::microns_to_dbu 1] :
      [[$inst getBBox] xMin] - [ord::microns_to_dbu 2]}]
    set y [[$pin getBBox] yMin]
    set wire [$feed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $pin disconnect
    for {set delay 0} {$delay < $count} {incr delay} {
      set label "${name}_clock_delay_$delay"
      set cell [odb::dbInst_create $block $delay_master $label]
      set net [odb::dbNet_create $block ${label}_net]
      $net setSigType CLOCK
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set feed $net
    }
    $pin connect $feed
  }

  # The listed nets alone are open to one more slew repair, on the
  # placement's estimate with a margin that covers its shortfall against
  # extraction. Every net that the repair changes, and every net of a
  # resized or new cell, loses its wires and is routed again.
  if {[dict size $slew_nets] > 0} {
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # The broadcast nets and their repeaters are kept from repairs, so they
    # are opened for this one and kept again after it.
    set kept {}
    set opened {}
    foreach net [$block getNets] {
      set listed [dict exists $slew_nets [$net getName]]
      if {!$listed && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      } elseif {$listed} {
        foreach object [concat [list $net] [lmap iterm [$net getITerms] {$iterm getInst}]] {
          if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend opened $object
          }
        }
      }
    }
    # Case analysis holds scan_en at 0, which leaves its net without slew in
    # the timer, so it is lifted for this repair.
    set test_controls [get_ports {scan_en test_mode}]
    unset_case_analysis $test_controls
    estimate_parasitics -placement
    repair_design -slew_margin 30 -cap_margin 30
    set_case_analysis 0 [get_ports scan_en]
    foreach net $kept {
      $net setDoNotTouch 0
    }
    foreach object $opened {
      $object setDoNotTouch 1
    }
    set touched [dict keys $slew_nets]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
          }
        }
      }
    }
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::report "Slew repair after routing: [llength [lsort -unique $touched]] nets routed again"
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  global_route -end_incremental
  detailed_route {*}$::all_args
}

# port wires
source [file join $::env(TOP_FLOW) port_wires.tcl]

# setup after routing
# The last setup misses on extracted wires, on the long wires from the east
# pins to the east-edge registers, are closed by swapping the cells of their
# paths to SLVT. The swaps are found on a copy in a session of its own, as
# above, and change no wire.
write_db $::env(RESULTS_DIR)/5_2_route_swap.odb
set measured [exec env SWAP_STAGE=5_2_route_swap SWAP_SDC=5_1_grt.sdc SWAP_MARGIN=10 \
  $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $::env(TOP_FLOW)/setup_swap.tcl 2>@1]
file delete $::env(RESULTS_DIR)/5_2_route_swap.odb
if {![regexp {setup_swap_before (\S+) (\S+)} $measured -> setup hold]} {
  error "route_done.tcl: no setup figures from the swap session"
}
utl::report "Setup swap: worst setup $setup ps, hold $hold ps before the swaps"
set block [ord::get_db_block]
set swapped 0
foreach line [split $measured \n] {
  if {[regexp {^setup_swap_round (\S+) (\S+) (\S+) (\S+)$} $line -> round count setup hold]} {
    utl::report "Setup swap round $round: $count cells, worst setup $setup ps, hold $hold ps"
  } elseif {[regexp {^setup_swap (\S+) (\S+)$} $line -> name master]} {
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
    incr swapped
  }
}
utl::report "Setup swap: $swapped cells swapped to SLVT"
