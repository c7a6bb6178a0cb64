# Synthesis of one block with gatesyn, driven by the variables that tools/flow.mk exports

set top $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The standard cells come first, RVT ahead of the other flavours, because the
# first library sets the units (ps, fF) and the macros' views are in ns.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# registers
# Registers keep their names and are neither merged nor inverted, so that the
# sign-off's RTL checks and the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# build
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force $::env(SYNTH_STAGES)
  set stages [list -stages $::env(SYNTH_STAGES)]
}
# A level may ask for a longer search (SYNTH_EFFORT), which maps the logic
# that has slack into less area at the same clock.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$stages {*}$effort

# reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

write_netlist $results/1_2_yosys.v
