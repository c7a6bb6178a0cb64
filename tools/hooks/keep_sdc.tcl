# Sourced by every stage of the stock flow as its platform script.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# laypnr's write_sdc leaves out case analysis, derates and driving cells, so
# the SDC that each stage hands on is a copy of the project's own file, which
# is read afresh by the next stage. Once the clock tree stands, the copy opens
# with clock_tree_built set, so that its port delays count from the tree's
# mean arrival in every later stage.
proc orfs_write_sdc {output_file} {
  set source [open $::env(FLOW_SDC)]
  set copy [open $output_file w]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $copy "set ::clock_tree_built 1"
  }
  puts -nonewline $copy [read $source]
  close $source
  close $copy
}
