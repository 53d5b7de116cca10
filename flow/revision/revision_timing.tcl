# Slack at the ends of change C-1's paths on the revised, routed database (final.odb) with the
# extracted parasitics of stage 14: setup at the slow corner and hold at the fast corner, func mode,
# propagated clocks. Ends: the counters' clock gate enables (with the layout's gate copies), the
# STOPPED flops' D and their island gates' GATE, and the read data of STATUS[5:2].
# Environment: REV_REPORT, the report. Run from the repository root.
source flow/settings.tcl
source flow/util.tcl

if {![info exists ::env(REV_REPORT)] || $::env(REV_REPORT) eq ""} {
    puts "ERROR: REV_REPORT is not set"
    exit 1
}
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/final.odb
source $rc_script
foreach corner {slow fast} {
    read_spef -name $corner $result_dir/final_$corner.spef
}
# One mode of the timer a corner, each with stage 14's func constraints of that corner at the flow
# grade (FLOW_GRADE: final_func_160_slow.sdc at 160 MHz)
set_mode func_slow
define_scene func_slow -mode func_slow -liberty $slow_libs -spef slow
read_sdc $result_dir/final_func${grade_suffix}_slow.sdc
set_mode func_fast
define_scene func_fast -mode func_fast -liberty $fast_libs -spef fast
read_sdc $result_dir/final_func${grade_suffix}_fast.sdc

proc worst {scene delay pins} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -to $pins -sort_by_slack]
    if {![llength $paths]} {
        error "no timed path to [llength $pins] pins at $scene ($delay)"
    }
    set path [lindex $paths 0]
    return [format "%8.3f  %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

set ends {}
foreach counter {edge late xout xdrop} {
    lappend ends "u_regs.u_${counter}_gate GATE" \
        [get_pins -of_objects [get_cells u_regs.u_${counter}_gate.u_cell*] -filter "lib_pin_name == GATE"]
}
foreach pin {spare_i39_sdfrbpq_1_0/D spare_i39_sdfrbpq_1_1/D spare_i48_sdfrbpq_1_0/D spare_i48_sdfrbpq_1_1/D
             spare_i39_slgcp_1_0/GATE spare_i48_slgcp_1_0/GATE} {
    lappend ends $pin [get_pins $pin]
}
foreach bit {2 3 4 5} {
    lappend ends "u_regs.ack_rdata\[$bit\] D" [get_pins "u_regs.ack_rdata\\\[$bit\\\]\$_DFF_PP0_/D"]
}

set report [open $::env(REV_REPORT) w]
puts $report "change C-1: slack (ns) at the ends of its paths in $result_dir/final.odb, func mode"
puts $report [format "%-30s %8s  %-40s %8s  %s" end "setup" "from (slow corner)" "hold" "from (fast corner)"]
foreach {label pins} $ends {
    if {![llength $pins]} {
        error "no pin for $label"
    }
    set setup [worst func_slow max $pins]
    set hold [worst func_fast min $pins]
    puts $report [format "%-30s %-50s %s" $label $setup $hold]
}
close $report
