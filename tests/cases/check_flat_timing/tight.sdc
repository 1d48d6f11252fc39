source constraints/talus_dpc/func.sdc
set_clock_uncertainty -setup 7.0 [get_clocks clk]
