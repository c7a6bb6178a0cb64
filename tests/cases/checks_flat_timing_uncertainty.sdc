# top constraints with 2 ns of setup uncertainty on the core clock
source constraints/lrb_top.sdc
set_clock_uncertainty -setup 2000 [get_clocks clk]
