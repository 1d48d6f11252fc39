# A delay on a port that does not exist
set_input_delay -clock clk 1.0 [get_ports smp_strobe]
