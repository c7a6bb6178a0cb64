# Global routing done: slew and capacitance repaired once more, the test controls included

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
set block [ord::get_db_block]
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
