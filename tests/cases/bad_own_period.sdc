# Breaks flat timing: the core clock runs at 1.5 ns in functional mode
create_clock -name clk -period 1.5 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
