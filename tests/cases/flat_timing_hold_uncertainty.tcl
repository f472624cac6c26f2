# a hold uncertainty of 300 ps on clk, which no register path meets
set_clock_uncertainty -hold 300 [get_clocks clk]
