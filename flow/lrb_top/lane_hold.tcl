# Hold slack at each lane's ports on extracted wires, for the lane clock trim

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIM_STAGE).odb $::env(TRIM_SDC)
source $::env(TOP_FLOW)/strip.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
dict for {index inst} [strip_lanes] {
  puts "lane_hold [$inst getName] [join [lane_hold [$inst getName]]]"
}
