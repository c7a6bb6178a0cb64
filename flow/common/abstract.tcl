# Trial abstract of a placed level for the level above: LEF, and the Liberty view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(ABSTRACT_DIR)
file mkdir $views

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output. The SDC is read without its driving cells,
# which the view would otherwise count into every input arc.
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

set source [open $::env(FLOW_SDC)]
set sdc [open $::env(RESULTS_DIR)/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $::env(RESULTS_DIR)/abstract.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The views come from placement, before the clock tree and routing, and serve
# only the first placement above; their library names say "trial".
write_timing_model -library_name ${design}_trial_$view_corner $views/${design}_$view_corner.lib

# The corridor's routing blockage keeps the lane's own wires off M6 there. It
# is taken out of this session before the LEF is written, so that the level
# above sees the corridor open.
if {$view_corner eq "slow"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/$design.lef
}
puts "Trial abstract of $design at the $view_corner corner, from placement: $views/${design}_$view_corner.lib"
