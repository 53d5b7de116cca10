# Core clock, 142.9 MHz (the specification, sections 11 and 13)

create_clock -name clk_core -period 6.998 [get_ports clk_core]

# Setup: 3% of the period, rounded up to 10 ps
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
