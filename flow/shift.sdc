# Shift mode: every scanned flop on clk_scan (the specification, sections 11 and 12)

# Clocks
# The clock controllers' own flops run on the free-running functional clocks in every mode
# (the specification, section 11.1); every scanned flop runs on clk_scan.
source flow/sdc/clock_scan.tcl
source flow/sdc/clock_core.tcl
source flow/sdc/clock_link.tcl

# Mode
# tst_mode 1: test mode; the reset synchronizers are bypassed and ebc_tclkmux puts the APB domain on clk_scan.
set_case_analysis 1 [get_ports tst_mode]
# tst_scan_en 1: shift; the controllers' multiplexers select clk_scan and the SRAMs are disabled.
set_case_analysis 1 [get_ports tst_scan_en]

# Drivers, loads, rules and derates
source flow/sdc/electrical.tcl

# Port budgets
source /opt/signoff/sdc.tcl
source flow/sdc/ports_scan.tcl

# Functional ports on clk_scan: the tester's 10 ns, as for the scan ports
set shift_budget [at_mean_arrival clk_scan]
set shift_inputs [get_ports -filter "direction == input" {smp_* lnk_* apb_*}]
set shift_outputs [get_ports -filter "direction == output" {smp_* lnk_* apb_*}]
set_input_delay {*}$shift_budget -max 10.0 $shift_inputs
set_input_delay {*}$shift_budget -min 0.0 $shift_inputs
set_output_delay {*}$shift_budget -max 10.0 $shift_outputs
set_output_delay {*}$shift_budget -min 0.0 $shift_outputs

# Asynchronous inputs
# rst_n reaches every flop's clear directly, as tst_mode bypasses the reset synchronizers
# (the specification, section 10): bounded by one clk_scan period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n] -to [get_clocks clk_scan]
# rst_n is asynchronous to clk_scan; no hold relation.
set_false_path -hold -from [get_ports rst_n]
# tst_cap_core into the two-flop synchronizer of u_occ_core on the free-running clk_core.
set_max_delay -ignore_clock_latency 6.998 -from [get_ports tst_cap_core] -to [get_clocks clk_core]
# tst_cap_link into the two-flop synchronizer of u_occ_link on the free-running clk_link.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports tst_cap_link] -to [get_clocks clk_link]
# Capture requests are asynchronous; no hold relation.
set_false_path -hold -from [get_ports {tst_cap_core tst_cap_link}]
