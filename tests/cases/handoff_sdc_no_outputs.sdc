# lane constraints that leave every output without a delay
set_units -time ps -capacitance fF
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 400 -clock clk [all_inputs -no_clocks]
