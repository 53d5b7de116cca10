# shift mode of the 160 MHz grade: clk_core at 6.25 ns; every other constraint is flow/shift.sdc's.
set core_period 6.25
source flow/shift.sdc
unset core_period
