# Functional mode: clk_core, clk_link and clk_apb, asynchronous to each other (the specification, section 11)

# Clocks
source flow/sdc/clock_core.tcl
source flow/sdc/clock_link.tcl
source flow/sdc/clock_apb.tcl

# Mode
# tst_mode 0: functional mode; the reset synchronizers act and the APB domain runs on clk_apb.
set_case_analysis 0 [get_ports tst_mode]
# tst_scan_en 0: no shift; the clock controllers pass the functional clocks and the SRAMs are enabled.
set_case_analysis 0 [get_ports tst_scan_en]

# Scan shift paths
# tst_scan_en is 0 in functional mode, so no scan flop takes its SCD input; the kit's Liberty gives the
# SCD checks no condition on SCE, so they are cut here. Shift mode times these paths.
set_disable_timing -from CLK -to SCD [get_lib_cells sg13g2_sdfrbp*]

# Drivers, loads, rules and derates
source flow/sdc/electrical.tcl

# Port budgets
source /opt/signoff/sdc.tcl
source flow/sdc/ports_smp.tcl
source flow/sdc/ports_lnk.tcl
source flow/sdc/ports_apb.tcl

# Scan ports, idle in functional mode, on clk_core with the core port budget of 2.8 ns:
# tst_so carries the last flop of each stitched chain.
set scan_idle_budget [at_mean_arrival clk_core]
set_input_delay {*}$scan_idle_budget -max 2.8 [get_ports {tst_si[*]}]
set_input_delay {*}$scan_idle_budget -min 0.0 [get_ports {tst_si[*]}]
set_output_delay {*}$scan_idle_budget -max 2.8 [get_ports {tst_so[*]}]
set_output_delay {*}$scan_idle_budget -min 0.0 [get_ports {tst_so[*]}]

# Crossings between clk_core and clk_link
# Gray pointers of u_qin and u_qout and the core_ready flag, each into a two-flop synchronizer
# (the specification, section 11.2): bounded by one period of the capturing clock, no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_link]
# Core to link: asynchronous clocks; the synchronizer's first stage has no hold relation to clk_core.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Link to core: Gray pointers into two-flop synchronizers, bounded by one clk_core period.
set_max_delay -ignore_clock_latency 6.998 -from [get_clocks clk_link] -to [get_clocks clk_core]
# Link to core: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Crossings between clk_apb and clk_core
# APB request into a two-flop synchronizer, address and data held until the acknowledge:
# bounded by one clk_core period.
set_max_delay -ignore_clock_latency 6.998 -from [get_clocks clk_apb] -to [get_clocks clk_core]
# APB to core: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Acknowledge and core reset state into two-flop synchronizers, read data and error flag held:
# bounded by one clk_apb period.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Core to APB: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Asynchronous inputs
# rst_n asserts at once and is released through each domain's reset synchronizer (the specification,
# section 10): bounded by one period of each capturing clock.
set_max_delay -ignore_clock_latency 6.998 -from [get_ports rst_n] -to [get_clocks clk_core]
# rst_n into the link domain's reset synchronizer.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n] -to [get_clocks clk_link]
# rst_n into the APB domain's reset synchronizer.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n] -to [get_clocks clk_apb]
# rst_n is asynchronous to every clock; no hold relation.
set_false_path -hold -from [get_ports rst_n]
# tst_cap_core into the two-flop synchronizer of u_occ_core on clk_core (the specification, section 11.1).
set_max_delay -ignore_clock_latency 6.998 -from [get_ports tst_cap_core] -to [get_clocks clk_core]
# tst_cap_link into the two-flop synchronizer of u_occ_link on clk_link.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports tst_cap_link] -to [get_clocks clk_link]
# Capture requests are asynchronous; no hold relation.
set_false_path -hold -from [get_ports {tst_cap_core tst_cap_link}]
