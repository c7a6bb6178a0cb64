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

# clock tree options
# A level gives its tree's sink slew and skew limit (ps) as CTS_SINK_SLEW and
# CTS_MAX_SKEW. laypnr's tree builder takes them as options of its own, and
# gets -no_inverters so that, as in OpenROAD, the tree is of buffers alone.
if {[info exists ::env(CTS_SINK_SLEW)] && [info exists ::env(CTS_MAX_SKEW)]} {
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_inverters \
    -max_sink_slew $::env(CTS_SINK_SLEW) -max_skew $::env(CTS_MAX_SKEW)]
}
