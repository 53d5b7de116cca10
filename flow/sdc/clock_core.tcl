# Core clock (the specification, sections 11 and 13). The period comes from core_period, which a grade's
# mode file sets before it sources its mode: 6.998 ns (142.9 MHz) unless set, 6.25 ns (160 MHz) in the
# files of the 160 MHz grade (flow/*_160.sdc).
if {![info exists core_period]} {
    set core_period 6.998
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# Setup: 3% of the period, rounded up to 10 ps (0.21 ns at 6.998 ns, 0.19 ns at 6.25 ns)
set core_setup_uncertainty [expr {ceil($core_period * 3.0 - 1e-9) / 100.0}]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
