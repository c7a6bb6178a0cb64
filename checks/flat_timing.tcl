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
# the netlist is timed without its wire and only warned about. Each one is
# listed with its level, cell and load count, so that the record can tell
# nets that have no wire from a mismatch.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    puts $line
    set listing [expr {$partial eq ""}]
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set level top
  foreach block $blocks {
    if {[string match "[get_full_name $block]/*" $name]} {
      set level block
    }
  }
  set driver [get_ports -quiet $name]
  set cell port
  if {[llength $driver] == 0} {
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
      puts "FLAT unannotated $name $level unfound 0"
      continue
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  }
  # Loads are counted on the net, since the fanout walk also steps through
  # the cell (an adder's CON reaches its own SN).
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {[llength $net] > 0} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  puts "FLAT unannotated $name $level $cell $loads"
}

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
