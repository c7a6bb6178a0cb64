# Global routing done: buffers without loads removed, then slew and capacitance repaired once more, the test controls included

set block [ord::get_db_block]

# buffers without loads
# The top reads only some bits of each lane's cap_data, and the stock repair
# after global routing still buffers an unread one where its slew at the lane
# pin is over the edge rate that the repair keeps on nets at a block. Such a
# buffer drives nothing, so it is taken out here, and so is a buffer left
# driving only it. Spares and kept cells stay.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

global_route -start_incremental
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [unloaded $net]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  incr removed [llength $dead]
}
global_route -end_incremental
utl::report "Buffers without loads removed: $removed"

# test controls
# The flow times the functional mode, where case analysis holds scan_en and
# test_mode at 0. The timer then gives their nets no slew, so no repair sees
# them, and one BUFx2 that the timing repair had put on scan_en drove 41 scan
# flops at 342 ps against the limit of 320 once sign-off measured it. The
# case analysis is therefore lifted for one more slew repair of the test
# controls' buffer trees on the global route's wires, with 10% to spare for
# extraction, and then timing is repaired again. Every other net is kept
# from that repair: left open to it, the margin reached some 600 nets and
# the buffers it added crowded the channels past what the router could
# finish. What changes is placed and routed incrementally.
set tree {}
set frontier [lmap port {scan_en test_mode} {[$block findBTerm $port] getNet}]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $tree [$net getName]]} {
    continue
  }
  dict set tree [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
set others [lmap net [$block getNets] {
  expr {[dict exists $tree [$net getName]] || [$net isDoNotTouch] ? [continue] : $net}
}]
utl::report "Slew repair of the test controls: [dict size $tree] nets in their buffer trees"

set test_controls [get_ports {scan_en test_mode}]
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis $test_controls
foreach net $others {
  $net setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $others {
  $net setDoNotTouch 0
}
set_case_analysis 0 $test_controls
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
