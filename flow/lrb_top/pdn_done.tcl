# Power grid built: remove the blockages that steered it

foreach obstruction $::grid_steering {
  odb::dbObstruction_destroy $obstruction
}
utl::report "Removed [llength $::grid_steering] grid steering blockages"
