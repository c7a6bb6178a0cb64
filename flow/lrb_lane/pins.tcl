# Lane pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set corridor_low [ord::dbu_to_microns [$box yMin]]
    set corridor_high [ord::dbu_to_microns [$box yMax]]
  }
}
if {![info exists corridor_low]} {
  error "pins: no corridor obstruction on M6"
}

# Ports in bus order, bit 0 first, each pattern in turn.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] {get_name $port}]
    if {[llength $bits] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Spreads the ports evenly from one end of an edge to the other.
proc place_along {names layer edge from to} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      north { set location [list $position $height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# inner edge
# Every pin toward the top sits on M4 inside the corridor's band, where the
# top's M6 wiring passes over it. The slot valid, which runs through the lane
# from its north pin, is highest, so its feed-through stays short. Macro
# traffic is nearest the macros, the command fields for the map copy and tag
# sums below it.
set inner [ports_in_order {
  cap_slot_valid dep_write dep_select dep_row dep_data cap_data
  cmd_copy cmd_copy_select cmd_replay cmd_row cmd_capture cmd_pass
  clk rst_n scan_en test_mode lane_index
  cmd_lanes cmd_pair cmd_last cmd_base cmd_base_next cmd_iteration cmd_session cmd_exit_mark
  cmd_load cmd_load_beat cmd_load_data cmd_checkpoint cmd_restore cmd_exit cmd_pool_mask
  cmd_pop cmd_flush
}]
place_along [lreverse $inner] M4 west $corridor_low $corridor_high

# north edge
# The decoder slot lies west of the macro column, which the macro step puts
# against the east edge, and chain l's scan pins above the middle of the band
# that the chain stitches.
set macro_west $width
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_west [expr {min($macro_west, $width - [ord::dbu_to_microns [$master getWidth]])}]
  }
}
place_along [ports_in_order {dec_valid dec_uop}] M5 north 0 $macro_west

# The last chain's band ends over the macro column, where an inset pin would
# fall on the macro, so its pins stay a micron west of the column.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {min(($chain + 0.5) * $width / $chains, $macro_west - 1.0)}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.5}] $height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] $height] -force_to_die_boundary
}

# south edge
place_along [ports_in_order {ren_valid ren_uop ren_exit_map}] M5 south 0 $width
