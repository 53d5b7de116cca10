# APB clock, 50 MHz, asynchronous to the others (the specification, sections 11 and 13)

create_clock -name clk_apb -period 20.0 [get_ports clk_apb]

# Setup: 3% of the period
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]
