# Sourced by every stage of the stock flow as its platform script.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# laypnr's write_sdc leaves out case analysis, derates and driving cells, so
# the SDC that each stage hands on is a copy of the project's own file, which
# is read afresh by the next stage.
proc orfs_write_sdc {output_file} {
  set source [open $::env(FLOW_SDC)]
  set copy [open $output_file w]
  puts -nonewline $copy [read $source]
  close $source
  close $copy
}
