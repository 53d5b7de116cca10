# Timing of the synthesized netlist in OpenSTA: slow corner, ideal clocks, no placement.
# Reset and other wide nets are not buffered yet, so paths through them read far too slow until layout.
# Run from the repository root; the environment variable MODE picks func (the default), shift or capture,
# SYNTH_GRADE the grade's constraints: 142.9 (flow/$mode.sdc, the default) or 160 (flow/${mode}_160.sdc),
# and SYNTH_OUT the synthesis result folder (build/synth unless set).

set top sundog_ebc
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode func
if {[info exists env(MODE)]} {
    set mode $env(MODE)
}
set grade 142.9
if {[info exists env(SYNTH_GRADE)]} {
    set grade $env(SYNTH_GRADE)
}
set suffixes {142.9 "" 160 _160}
if {![dict exists $suffixes $grade]} {
    error "SYNTH_GRADE is 142.9 or 160, not '$grade'"
}
set sdc flow/$mode[dict get $suffixes $grade].sdc
set synth_dir build/synth
if {[info exists env(SYNTH_OUT)]} {
    set synth_dir $env(SYNTH_OUT)
}
set out $synth_dir/timing_$mode
file mkdir $out

# Libraries and netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $synth_dir/$top.v
link_design $top

read_sdc $sdc

# Wires: 2.1 fF for each sink of a net, gatesyn's figure from the kit's LEF; no resistance
foreach net [get_nets *] {
    set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$sinks > 0} {
        set_load [expr {0.0021 * $sinks}] $net
    }
}

# Reports
check_setup -verbose > $out/check_setup.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
foreach clock {clk_core clk_link clk_apb clk_scan} {
    if {[llength [get_clocks -quiet $clock]]} {
        report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup_$clock.txt
        report_checks -path_delay max -path_group $clock -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 -digits 3 > $out/setup_internal_$clock.txt
    }
}
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
