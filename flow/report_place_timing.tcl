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

# The 10 worst func-mode paths over all path groups, one per endpoint
set candidates [find_timing_paths -scenes func -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack]
set ranked {}
foreach path $candidates {
    lappend ranked [list [get_property $path slack] $path]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 9]
set listing [open $report_dir/place_timing_func_worst10.txt w]
puts $listing "10 worst setup paths of func mode, one per endpoint, $result_dir/8_detail_place.odb, slow corner"
set rank 1
foreach entry $ranked {
    puts $listing [format "%2d %s" $rank [path_line [lindex $entry 1]]]
    incr rank
}
close $listing
set detail_file [open $report_dir/place_timing_func_paths.txt w]
foreach entry $ranked {
    set endpoint [get_property [lindex $entry 1] endpoint]
    with_output_to_variable text {
        report_checks -scenes func -path_delay max -to $endpoint -fields {slew cap fanout} -digits 3
    }
    puts $detail_file $text
}
close $detail_file
