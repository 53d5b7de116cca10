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

# Crossings (the specification, section 11.2)
# Every crossing exception ends on the pins that flow/sdc/crossings.tcl collects from the crossing table.
# A bound of one clk_core period (core_period), the shorter of the two periods of each pair, holds every bit of a Gray pointer
# within one launching period, so that two successive values never mix in the synchronizer.
source flow/sdc/crossings.tcl

# Gray pointers of u_qin and u_qout, link to core: within one clk_core period, shorter than the launching 8.0 ns.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_link] -to $gray_sync_at_core
# Gray pointers, link to core: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_link] -to $gray_sync_at_core
# Gray pointers of u_qin and u_qout, core to link: within one launching clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $gray_sync_at_link
# Gray pointers, core to link: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $gray_sync_at_link
# core_ready level into the link domain's synchronizer: within one launching clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_ready_sync
# core_ready: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $core_ready_sync

# APB request level into the core's synchronizer: within one capturing clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_apb] -to $request_sync
# APB request level: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_apb] -to $request_sync
# Address, data and direction, held from a clk_apb cycle before the request rises until the acknowledge;
# the core loads them two clk_core edges after the request reaches its synchronizer at the earliest, so
# one clk_core period leaves them settled a whole cycle before the load.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_apb] -to $request_data
# Held request data: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_apb] -to $request_data
# Acknowledge level into the APB side's synchronizer: within one launching clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $acknowledge_sync
# Acknowledge level: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync
# Read data and error flag, launched with the acknowledge and held until the request falls; the APB side
# loads them two clk_apb edges after the acknowledge reaches its synchronizer at the earliest.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $answer_data
# Held answer: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $answer_data
# Core reset state into the APB domain's synchronizer: within one launching clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_reset_sync
# Core reset state: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $core_reset_sync

# Asynchronous inputs
# rst_n asserts at once and is released through each domain's reset synchronizer (the specification,
# section 10): bounded by one period of each capturing clock, so both stages see the release within a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to $reset_sync_core
# rst_n into the link domain's reset synchronizers.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n] -to $reset_sync_link
# rst_n into the APB domain's reset synchronizer.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n] -to $reset_sync_apb
# rst_n is asynchronous to every clock; no hold relation.
set_false_path -hold -from [get_ports rst_n] -to [concat $reset_sync_core $reset_sync_link $reset_sync_apb]
# tst_cap_core into the two-flop synchronizer of u_occ_core on clk_core (the specification, section 11.1).
set_max_delay -ignore_clock_latency $core_period -from [get_ports tst_cap_core] -to $capture_core_sync
# tst_cap_link into the two-flop synchronizer of u_occ_link on clk_link.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports tst_cap_link] -to $capture_link_sync
# Capture requests are asynchronous; no hold relation.
set_false_path -hold -from [get_ports tst_cap_core] -to $capture_core_sync
# tst_cap_link is asynchronous too; no hold relation.
set_false_path -hold -from [get_ports tst_cap_link] -to $capture_link_sync
