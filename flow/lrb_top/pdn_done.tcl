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

foreach obstruction $::grid_steering {
  odb::dbObstruction_destroy $obstruction
}
utl::report "Channel straps in place; removed [llength $::grid_steering] grid steering blockages"
