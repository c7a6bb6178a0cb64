# Bump pads: two rows on a 50 um pitch, VDD and VSS alternating

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

set bump_pitch 50.0
set bump_rows 2

set masters [dict create VDD [$db findMaster lrb_bump_vdd] VSS [$db findMaster lrb_bump_vss]]
dict for {net master} $masters {
  if {$master eq "NULL"} {
    error "bumps.tcl: no bump cell for $net, read its LEF first"
  }
}
set pad_size [expr {[[dict get $masters VDD] getWidth] / double($dbu)}]

# As many columns as fit with every pad inside the die, centred on the strip.
# The two rows are one pitch apart and centred in its height.
set bump_columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {$die_x0 + ($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_y [expr {$die_y0 + ($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# The pad's bars sit on M9 tracks (offset 0.116, pitch 0.08) and the cell
# origin is 0.8 um left of the first bar's centre.
proc on_m9_track {value} {
  expr {round(($value - 0.036) / 0.08) * 0.08 + 0.036}
}

set ::bump_sites {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set name "u_bump_r${row}_c${column}"
    set inst [odb::dbInst_create $block [dict get $masters $net] $name]
    set origin_x [on_m9_track [expr {$x - $pad_size / 2}]]
    set origin_y [on_m9_track [expr {$y - $pad_size / 2}]]
    $inst setOrigin [expr {round($origin_x * $dbu)}] [expr {round($origin_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend ::bump_sites [list $name $net [expr {$origin_x + $pad_size / 2}] [expr {$origin_y + $pad_size / 2}]]
  }
}
utl::report "Placed [llength $::bump_sites] bump pads, $bump_columns columns from x = [format %.2f $first_x] um, rows at y = [format %.2f $first_y] and [format %.2f [expr {$first_y + $bump_pitch}]] um"
