# Hold slack at each lane's ports on extracted wires, for the lane clock trim

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIM_STAGE).odb $::env(TRIM_SDC)
source $::env(TOP_FLOW)/strip.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
dict for {index inst} [strip_lanes] {
  puts "lane_hold [$inst getName] [join [lane_hold [$inst getName]]]"
}

# slew on extracted wires
# Nets that come within 10% of the SDC's slew limit, or within 4% of a lane
# pin's own, are listed for the repair after routing. The test controls are
# freed from case analysis so that their trees are measured too. Ports are
# left out, since their slew is the SDC's load against the port's budget.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 288 [current_design]
with_output_to_variable slews {report_check_types -max_slew -violators -digits 1}
foreach line [split $slews \n] {
  if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    puts "slew_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin"
  }
}
