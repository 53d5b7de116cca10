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
# Clock selection in capture: both controllers' multiplexers pass the gated functional clock. The selection
# is held at the multiplexers' select pins, not at tst_scan_en, whose fall ahead of the capture request is
# bounded below.
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_cell/S]
# The link domain's multiplexer likewise.
set_case_analysis 0 [get_pins u_occ_link.u_mux.u_cell/S]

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

# Crossings (the specification, sections 11.1 and 11.2)
# The test program arms the two controllers in separate windows (the specification, section 11.1), so no
# path between clk_core and clk_link is launched and captured in one window. The crossings keep the
# bounds of functional mode; the APB domain runs on clk_scan.
source flow/sdc/crossings.tcl

# Gray pointers, link to core: within one clk_core period, shorter than the launching 8.0 ns.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_link] -to $gray_sync_at_core
# Gray pointers, link to core: separate windows; no hold relation.
set_false_path -hold -from [get_clocks clk_link] -to $gray_sync_at_core
# Gray pointers, core to link: within one launching clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $gray_sync_at_link
# Gray pointers, core to link: separate windows; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $gray_sync_at_link
# core_ready level into the link domain's synchronizer: within one launching clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_ready_sync
# core_ready: separate windows; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $core_ready_sync

# APB request level from clk_scan into the core's synchronizer: within one capturing clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_scan] -to $request_sync
# APB request level: clk_scan and the gated clk_core are asynchronous; no hold relation.
set_false_path -hold -from [get_clocks clk_scan] -to $request_sync
# Held address, data and direction into the core's operation registers: one clk_core period, as in
# functional mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_scan] -to $request_data
# Held request data: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_scan] -to $request_data
# Acknowledge level into the APB side's synchronizer on clk_scan: within one launching clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $acknowledge_sync
# Acknowledge level: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync
# Held read data and error flag into the APB side's registers: one clk_core period, as in functional mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $answer_data
# Held answer: asynchronous clocks; no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $answer_data

# Scan outputs
# The synthesized netlist has no scan flops and ties tst_so low, so these bounds stand only once scan
# flops are in the netlist. Their SCD pins tell them apart: the register groups' clock gates have an
# SCE pin in the synthesized netlist too.
if {[llength [get_pins -quiet */SCD]]} {
    # In capture tst_so shows the last flop of each chain, which the tester reads only by shifting on
    # clk_scan after the window: bounded by one clk_scan period from either functional clock.
    set_max_delay -ignore_clock_latency 40.0 -from [get_clocks {clk_core clk_link}] -to [get_ports {tst_so[*]}]
    # Scan outputs: read after the window; no hold relation to the functional clocks.
    set_false_path -hold -from [get_clocks {clk_core clk_link}] -to [get_ports {tst_so[*]}]
}

# Scan enable
# The test program lowers tst_scan_en at least one clk_scan period (40 ns) before it raises a capture
# request, and the first pulse follows the request by three functional cycles or more (the specification,
# section 11.1). Every SCE pin and SRAM enable is therefore bounded at 40 ns from the port. The APB
# domain's SCE pins are on clk_scan in shift as in capture, and shift mode times them with setup and hold.
# The synthesized netlist has no scan flops yet (they are swapped in after the floorplan), so the SCE
# pins are looked up quietly; the SRAM enables are there from synthesis on.
set scan_enable_pins [concat [get_pins -quiet */SCE] [get_pins {*.u_ram.u_macro/A_MEN *.u_ram.u_macro/B_MEN}]]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports tst_scan_en] -to $scan_enable_pins
# tst_scan_en is static through the window; no hold relation to the functional clocks.
set_false_path -hold -from [get_ports tst_scan_en] -to $scan_enable_pins

# Asynchronous inputs
# rst_n reaches every flop's clear directly, as tst_mode bypasses the reset synchronizers (the
# specification, section 10), and the tester holds it high through capture: every clear is bounded by the
# shortest capturing period, clk_core's (core_period).
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [all_registers -async_pins]
# rst_n also reaches the D input of the APB domain's copy of the core reset state, as the core domain's
# reset is rst_n itself in test mode: bounded by one clk_scan period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n] -to $core_reset_sync
# rst_n is asynchronous to every clock; no hold relation.
set_false_path -hold -from [get_ports rst_n] -to [concat [all_registers -async_pins] $core_reset_sync]
# tst_cap_core into the two-flop synchronizer of u_occ_core on the free-running clk_core.
set_max_delay -ignore_clock_latency $core_period -from [get_ports tst_cap_core] -to $capture_core_sync
# tst_cap_link into the two-flop synchronizer of u_occ_link on the free-running clk_link.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports tst_cap_link] -to $capture_link_sync
# Capture requests are asynchronous; no hold relation.
set_false_path -hold -from [get_ports tst_cap_core] -to $capture_core_sync
# tst_cap_link is asynchronous too; no hold relation.
set_false_path -hold -from [get_ports tst_cap_link] -to $capture_link_sync
