set_clock_uncertainty -setup 900 [get_clocks clk_smp]
