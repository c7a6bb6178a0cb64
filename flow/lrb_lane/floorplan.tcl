# Lane floorplan additions: scan flops and the top's corridor on M6

source $::env(LANE_ROOT)/flow/common/scan_swap.tcl

# corridor
# The top routes its broadcast over every lane on M6 inside a band at
# mid-height, so the lane's own M6 wiring stays out of it. The band's foot is
# the highest M6 track at or below mid-height less half the band.
set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set corridor_height [ord::microns_to_dbu $::env(LANE_CORRIDOR_HEIGHT)]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set corridor_low {}
foreach track [[$block findTrackGrid $m6] getGridY] {
  if {$track <= $middle - $corridor_height / 2} {
    set corridor_low $track
  }
}
if {$corridor_low eq ""} {
  error "floorplan: no M6 track below the corridor"
}
set corridor_high [expr {$corridor_low + $corridor_height}]
odb::dbObstruction_create $block $m6 [$die xMin] $corridor_low [$die xMax] $corridor_high
puts "Corridor on M6 from y = [ord::dbu_to_microns $corridor_low] to [ord::dbu_to_microns $corridor_high] um"
