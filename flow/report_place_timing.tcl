# Timing at placement: slow corner, each mode's SDC, wires estimated from the placement.
# Writes the worst setup slack per mode and the 10 worst func-mode paths to build/pnr/reports/.
source flow/settings.tcl
source flow/util.tcl

open_stage 8_detail_place
source $rc_script

# One scene per mode, all at the slow corner
set modes {}
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    read_sdc $sdc
    define_scene $mode -mode $mode -liberty $slow_libs
    lappend modes $mode
}
estimate_parasitics -placement

proc worst_path {mode args} {
    set paths [find_timing_paths -scenes $mode -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [lindex $paths 0]
}

proc path_line {path} {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    return [format "%8.3f ns  %s -> %s" [get_property $path slack] $start $endpoint]
}

# Worst setup slack by mode; also without the scan data pins, whose setup check the kit's Liberty
# keeps whatever SCE holds
set summary [open $report_dir/place_timing_summary.txt w]
puts $summary "timing at placement of $result_dir/8_detail_place.odb, slow corner, estimate_parasitics -placement"
puts $summary [format "%-8s %10s %10s  %s" mode worst "no SCD" "worst path"]
foreach mode $modes {
    set worst [worst_path $mode]
    if {$worst eq ""} {
        error "mode $mode: no constrained path"
    }
    set functional [worst_path $mode -to [get_pins -hierarchical -filter "lib_pin_name != SCD" *]]
    set line [format "%-8s %10.3f %10.3f  %s" $mode [get_property $worst slack] \
        [get_property $functional slack] [path_line $worst]]
    puts $line
    puts $summary $line
}
close $summary

# The 10 worst func-mode paths, one per endpoint
report_checks -scenes func -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_timing_func_paths.txt
report_checks -scenes func -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end > $report_dir/place_timing_func_ends.txt
