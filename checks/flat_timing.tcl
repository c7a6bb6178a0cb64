# Flat timing of the top with every hardened block under its instance, one mode and corner a session

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}

# The hierarchy stays, so that each block's parasitics go under its instance.
link_design -hier $::env(CHECK_TOP)

set blocks [get_cells -quiet -filter "ref_name == $::env(CHECK_BLOCK)" *]
puts "FLAT block instances [llength $blocks]"

# parasitics
if {$::env(CHECK_SPEF_TOP) ne ""} {
  read_spef $::env(CHECK_SPEF_TOP)
}
if {$::env(CHECK_SPEF_BLOCK) ne ""} {
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(CHECK_SPEF_BLOCK)
  }
}

# Unannotated drivers are counted, since a net whose SPEF name does not match
# the netlist is timed without its wire and only warned about.
report_parasitic_annotation

# constraints of the mode
# The SDC takes its port budgets from the mean clock arrival once the tree is built.
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# slack
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 10 -digits 1 >> $::env(CHECK_REPORT)
puts "FLAT setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "FLAT hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
