# Lane floorplan additions: scan flops and the top's corridor on M6

source $::env(LANE_ROOT)/flow/common/scan_swap.tcl

# corridor
# The top routes its broadcast over every lane on M6 inside a band at
# mid-height, so the lane's own M6 wiring stays out of it.
set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set track [ord::microns_to_dbu 0.064]
set corridor_height [ord::microns_to_dbu $::env(LANE_CORRIDOR_HEIGHT)]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set corridor_low [expr {($middle - $corridor_height / 2) / $track * $track}]
set corridor_high [expr {$corridor_low + $corridor_height}]
odb::dbObstruction_create $block $m6 [$die xMin] $corridor_low [$die xMax] $corridor_high
puts "Corridor on M6 from y = [ord::dbu_to_microns $corridor_low] to [ord::dbu_to_microns $corridor_high] um"
