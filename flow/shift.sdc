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
# Clock selection in shift: both controllers' multiplexers pass clk_scan. The selection is held at the
# multiplexers' select pins, not at tst_scan_en, so that the port and its tree to every SCE pin and SRAM
# enable are timed against clk_scan.
set_case_analysis 1 [get_pins u_occ_core.u_mux.u_cell/S]
# The link domain's multiplexer likewise.
set_case_analysis 1 [get_pins u_occ_link.u_mux.u_cell/S]

# Functional data pins
# tst_scan_en is 1 throughout shift, so no scan flop takes its D input; the kit's Liberty gives the D
# checks no condition on SCE, so they are cut here. Functional and capture modes time these paths.
set_disable_timing -from CLK -to D [get_lib_cells sg13g2_sdfrbp*]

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

# Crossings (the specification, section 11.2)
source flow/sdc/crossings.tcl

# Asynchronous inputs
# rst_n reaches every flop's clear: directly for the scanned flops, as tst_mode bypasses the reset
# synchronizers (the specification, section 10), and through their own reset synchronizers for the clock
# controllers, which run on the free-running functional clocks in shift. Every clear is bounded by the
# shortest of those periods, clk_core's (core_period).
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [all_registers -async_pins]
# rst_n is asynchronous to every clock; no hold relation.
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
# tst_cap_core into the two-flop synchronizer of u_occ_core on the free-running clk_core.
set_max_delay -ignore_clock_latency $core_period -from [get_ports tst_cap_core] -to $capture_core_sync
# tst_cap_link into the two-flop synchronizer of u_occ_link on the free-running clk_link.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports tst_cap_link] -to $capture_link_sync
# Capture requests are asynchronous; no hold relation.
set_false_path -hold -from [get_ports tst_cap_core] -to $capture_core_sync
# tst_cap_link is asynchronous too; no hold relation.
set_false_path -hold -from [get_ports tst_cap_link] -to $capture_link_sync
