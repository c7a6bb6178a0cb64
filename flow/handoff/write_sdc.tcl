# Constraints of one level in one mode and corner, with every value in place

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The extracted names use the divider that the parasitics file declares.
set spef [open $::env(HANDOFF_SPEF)]
while {[gets $spef line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $spef
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# The constraints are read as the sign-off run reads them, from the layout
# with its macros known and its parasitics, the mode set and the tree taken
# as built. Port delays then count from the same reference register that the
# run chose at this corner.
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The file states its units, so that a timer with libraries in other units
# warns instead of reading 1250 ns periods.
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $sdc.body
set body [open $sdc.body]
set text [read $body]
close $body
file delete $sdc.body
set handle [open $sdc w]
puts $handle "# $design constraints in the $mode mode at the $::env(HANDOFF_CORNER) corner, with the sign-off run's"
puts $handle "# reference registers, written by flow/handoff/write_sdc.tcl from $::env(HANDOFF_SOURCE)"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle

# clocks and port counts for the read-back check
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set summary [open $::env(HANDOFF_EXPECT) w]
puts $summary "clocks $clocks"
puts $summary "inputs [llength [all_inputs -no_clocks]]"
puts $summary "outputs [llength [all_outputs]]"
close $summary
puts "handoff: $design $mode constraints in $sdc with clocks $clocks"
