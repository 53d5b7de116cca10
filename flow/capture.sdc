# Capture mode: clk_core and clk_link through the clock controllers' gates, the APB domain on clk_scan
# (the specification, sections 11 and 11.1)

# Clocks
source flow/sdc/clock_core.tcl
source flow/sdc/clock_link.tcl
source flow/sdc/clock_apb.tcl
source flow/sdc/clock_scan.tcl

# Mode
# tst_mode 1: test mode; the reset synchronizers are bypassed and ebc_tclkmux puts the APB domain on clk_scan.
set_case_analysis 1 [get_ports tst_mode]
# tst_scan_en 0: capture; the controllers' multiplexers select the gated functional clocks.
set_case_analysis 0 [get_ports tst_scan_en]

# Scan shift paths
# tst_scan_en is 0 in capture, so no scan flop takes its SCD input; the kit's Liberty gives the SCD
# checks no condition on SCE, so they are cut here. Shift mode times these paths.
set_disable_timing -from CLK -to SCD [get_lib_cells sg13g2_sdfrbp*]

# Drivers, loads, rules and derates
source flow/sdc/electrical.tcl

# Port budgets
source /opt/signoff/sdc.tcl
source flow/sdc/ports_smp.tcl
source flow/sdc/ports_lnk.tcl
source flow/sdc/ports_scan.tcl

# APB ports on clk_scan: the same 11 ns as in functional mode
set apb_budget [at_mean_arrival clk_scan]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_budget -max 11.0 $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set_output_delay {*}$apb_budget -max 11.0 $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs

# Crossings between clk_core and clk_link
# The two controllers are armed in separate windows, so the capture windows of the core and link
# domains never overlap (the specification, section 11.1): no path between them is launched and
# captured in one window. Bounded by one period of the capturing clock, no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_link]
# Core to link: capture windows never overlap; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Link to core: capture windows never overlap; bounded by one clk_core period.
set_max_delay -ignore_clock_latency 6.998 -from [get_clocks clk_link] -to [get_clocks clk_core]
# Link to core: capture windows never overlap; no hold relation.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Crossings between the APB domain on clk_scan and clk_core
# APB request into a two-flop synchronizer, address and data held (the specification, section 11.2):
# bounded by one clk_core period.
set_max_delay -ignore_clock_latency 6.998 -from [get_clocks clk_scan] -to [get_clocks clk_core]
# APB to core: clk_scan and the gated clk_core are asynchronous; no hold relation.
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_core]
# Acknowledge and core reset state into two-flop synchronizers: bounded by one clk_scan period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_core] -to [get_clocks clk_scan]
# Core to APB: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_scan]

# Asynchronous inputs
# rst_n reaches every flop's clear directly, as tst_mode bypasses the reset synchronizers
# (the specification, section 10): bounded by one period of each capturing clock.
set_max_delay -ignore_clock_latency 6.998 -from [get_ports rst_n] -to [get_clocks clk_core]
# rst_n into the link domain.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n] -to [get_clocks clk_link]
# rst_n into the APB domain on clk_scan.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n] -to [get_clocks clk_scan]
# rst_n is asynchronous to every clock; no hold relation.
set_false_path -hold -from [get_ports rst_n]
# tst_cap_core into the two-flop synchronizer of u_occ_core on the free-running clk_core.
set_max_delay -ignore_clock_latency 6.998 -from [get_ports tst_cap_core] -to [get_clocks clk_core]
# tst_cap_link into the two-flop synchronizer of u_occ_link on the free-running clk_link.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports tst_cap_link] -to [get_clocks clk_link]
# Capture requests are asynchronous; no hold relation.
set_false_path -hold -from [get_ports {tst_cap_core tst_cap_link}]
