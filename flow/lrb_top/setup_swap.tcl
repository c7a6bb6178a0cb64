# Setup on extracted wires after routing: cells to swap to SLVT

# Each endpoint that comes within SWAP_MARGIN ps of its setup bound gets the
# RVT and LVT logic cells of its worst path swapped for the SLVT cell of the
# same function and size. The three Vt flavours share one footprint and one
# set of pin shapes, so the routed wires stay as they are. The swaps are
# made on this session's copy and timed again, up to three rounds, and the
# list is printed for the routing session to apply.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SWAP_STAGE).odb $::env(SWAP_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set margin $::env(SWAP_MARGIN)
set db [ord::get_db]
set swaps {}
puts [format "setup_swap_before %.1f %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
        continue
      }
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} {
        continue
      }
      # Port buffers are kept from repairs, not from a swap of Vt.
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $faster
      $inst setDoNotTouch $kept
      dict set swaps [$inst getName] [$faster getName]
      incr count
    }
  }
  if {$count == 0} {
    break
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts [format "setup_swap_round %d %d %.1f %.1f" $round $count \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

dict for {name master} $swaps {
  puts "setup_swap $name $master"
}
