# Stage 9: clock trees, port budgets against the built tree, setup and hold repair in every mode
source flow/settings.tcl
source flow/util.tcl

# Views: slow and fast corner
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/8_detail_place.odb
source $rc_script
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells

# Modes and scenes: each mode at the slow corner (setup) and the fast corner (hold)
set scenes {}
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    read_sdc $sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow ${mode}_fast
}
set_mode func

# Clock trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -no_inverters -apply_ndr none

# Port budgets follow the tree: each mode's SDC again, now against the mean clock arrival
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdcs {
    read_sdc -mode $mode $sdc
}
set_mode func

# Clock and repair buffers that serve one slice or the west zone alone join its group
join_groups $group_join_margin
detailed_placement -max_displacement $max_displacement

# Setup at the slow corner, hold at both, every mode
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_groups $group_join_margin
detailed_placement -max_displacement $max_displacement
connect_supplies

check_placement -verbose -report_file_name $report_dir/9_check_placement.rpt
puts "check_placement: clean"

estimate_parasitics -placement
proc worst_slack {scene side} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "scene $scene: no constrained $side path"
    }
    return [get_property [lindex $paths 0] slack]
}
set report [open $report_dir/9_cts.txt w]
puts $report "worst slack after the clock tree and repair, estimate_parasitics -placement, propagated clocks"
foreach scene $scenes {
    puts $report [format "%-14s setup %8.3f ns  hold %8.3f ns" $scene \
        [worst_slack $scene max] [worst_slack $scene min]]
}
close $report
report_design_area

save_stage 9_cts
write_def $result_dir/9_cts.def
