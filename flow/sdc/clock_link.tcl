# Link clock, 125 MHz, asynchronous to the others (the specification, sections 11 and 13)

create_clock -name clk_link -period 8.0 [get_ports clk_link]

# Setup: 3% of the period
set_clock_uncertainty -setup 0.24 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]
