# lane constraints that still source the sign-off installation's helper
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 400 -clock clk [all_inputs -no_clocks]
set_output_delay 500 -clock clk [all_outputs]
