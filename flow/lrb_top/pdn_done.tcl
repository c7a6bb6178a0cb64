# Power grid built: check the channels' M7 straps, remove the steering blockages

# Every channel must hold an M7 strap of each net, or its rows are cut off
# from the bumps: the lanes' edges leave no other way in.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach region [strip_regions] {
  lassign $region kind x0 x1
  if {$kind eq "lane" || $kind eq "top"} {
    continue
  }
  foreach net {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7 &&
            [ord::dbu_to_microns [$box xMin]] >= $x0 && [ord::dbu_to_microns [$box xMax]] <= $x1} {
          set found 1
        }
      }
    }
    if {!$found} {
      error "pdn_done.tcl: no $net strap on M7 in the $kind channel from x = $x0 um"
    }
  }
}

# pad metal as supply wiring
# Sign-off takes its feed points on a net's own wires, and the pads' bars are
# only cell pins, so each bar is drawn again as a wire of its net on M9.
set m9 [[ord::get_db_tech] findLayer M9]
set bars 0
foreach inst [$block getInsts] {
  if {![string match u_bump_* [$inst getName]]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "pdn_done.tcl: bump pad [$inst getName] is not in R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pdn_done.tcl: bump pad [$inst getName] is on no net"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        odb::dbSBox_create $swire $m9 [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] STRIPE
        incr bars
      }
    }
  }
}
utl::report "Drew $bars pad bars as M9 supply wiring"

foreach obstruction $::grid_steering {
  odb::dbObstruction_destroy $obstruction
}
utl::report "Channel straps in place; removed [llength $::grid_steering] grid steering blockages"
