# A clock-path slew limit of 0.2 ns on core_clk in the functional mode, which must print "over 0.200 ns at the slow corner"
set_max_transition -clock_path 0.2 [get_clocks core_clk]
