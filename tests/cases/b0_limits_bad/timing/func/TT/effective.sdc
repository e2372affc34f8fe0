create_clock -name clk -period 1.176000 [get_ports clk]
set_clock_uncertainty -hold 0.010000 clk
set_max_transition 0.110000 [current_design]
