# The netlist of a saved stage, without taps and fill, for the equivalence check

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] \
  $::env(RESULTS_DIR)/$::env(FLOW_STAGE).v
