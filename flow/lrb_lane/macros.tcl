# Lane macros: one column against the east edge, in the north half

set block [ord::get_db_block]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 3} {
  error "macros: [llength $macros] instances of fakeram_32x46, 3 expected"
}

# The column is flush with the east and north edges, so no short rows are
# left beside it. In R0 the pins face west, toward the lane's logic. Each
# macro's origin sits on the M4 track grid (48 nm) so that its pins meet the
# tracks. The macros' M4 obstructions are wide metal, so neighbours keep the
# wide-metal spacing of M4 (72 nm) between them. The dependence macro goes
# lowest, nearest the map copy and the tag sums at mid-height.
set grid [ord::microns_to_dbu 0.048]
set master [[lindex $macros 0] getMaster]
set m4 [[ord::get_db_tech] findLayer M4]
set spacing [$m4 getSpacing [$master getWidth] [$master getHeight]]
set x [expr {[$die xMax] - [$master getWidth]}]
set pitch [expr {([$master getHeight] + $spacing + $grid - 1) / $grid * $grid}]
set y [expr {([$die yMax] - [$master getHeight]) / $grid * $grid}]
foreach inst [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y - $pitch}]
}
set column_low [expr {$y + $pitch}]

# hold buffer room
# A soft blockage keeps the placer's cells out of a strip west of the column,
# so that the hold buffers at the macro inputs find room there later.
set halo [ord::microns_to_dbu $::env(MACRO_HOLD_HALO)]
set rows_halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set blockage [odb::dbBlockage_create $block [expr {$x - $rows_halo - $halo}] $column_low [expr {$x - $rows_halo}] [$die yMax]]
$blockage setSoft
