# A saved stage as DEF, for the open tools

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(FLOW_STAGE).def
