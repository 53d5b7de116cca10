# Scan clock, 25 MHz (the specification, sections 11 and 13)

create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

# Setup: 3% of the period
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
