# Stage 10: global routing on Metal1 to Metal5, timing repair on the global routes, antenna repair
source flow/settings.tcl
source flow/util.tcl

# Sum of the overflow that a congestion report lists (0 for an empty or missing report)
proc congestion_overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set total 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> overflow]} {
            incr total $overflow
        }
    }
    close $channel
    return $total
}

# Worst setup and hold slack of every scene, as lines of the stage report
proc scene_slacks {} {
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend lines [format "%-14s setup %8.3f ns  hold %8.3f ns" $name \
            [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
    return $lines
}

proc worst_over_scenes {side} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set slack [sta::worst_slack -$side -scene [$scene name]]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Stop on overflow beyond the settings' limit, after the report is written
proc require_no_overflow {file step} {
    set overflow [congestion_overflow $file]
    puts "$step: overflow $overflow"
    if {$overflow > $::route_overflow_limit} {
        error "$step: global routing overflows by $overflow tracks; see $file"
    }
}

# Views: slow and fast corner
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/9_cts.odb
source $rc_script
set_dont_use $dont_use_cells

# Modes and scenes as in stage 9. The tree is built, so the port budgets count from the registers'
# mean clock arrival and every clock is propagated.
set ::clock_tree_built 1
# Each mode's scenes exist before its SDC is read, and capture comes before shift: at_mean_arrival
# takes a clock's registers at every scene of the session, and shift's clk_scan reaches every flop
# while capture's reaches the APB domain alone (a 2.03 ns false hold miss in capture otherwise).
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
set_mode func

# Layers and capacity
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
file mkdir $report_dir
set congestion_report $report_dir/10_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
require_no_overflow $congestion_report "global route"

# Timing on the global routes
estimate_parasitics -global_routing
set report [open $report_dir/10_global_route.txt w]
puts $report "global route of $result_dir/9_cts.odb on $route_bottom_layer to $route_top_layer"
puts $report "overflow: [congestion_overflow $congestion_report] tracks"
puts $report "timing on global routes, before repair:"
foreach line [scene_slacks] {
    puts $report "  $line"
}

# Tap balance of the clk_core tree (flow/clock_balance.tcl): a buffer stage a round below each tap
# whose flops arrive early, each round placed and routed again and timed on the new routes; the
# last round only reports
source flow/clock_balance.tcl
puts $report "clk_core tap balance, func mode, slow corner, global routes (tolerance $balance_tolerance ns):"
for {set round 1} {$round <= $balance_rounds} {incr round} {
    global_route -start_incremental
    set added [balance_round $round func_slow $balance_tolerance $report]
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -congestion_report_file $congestion_report
    require_no_overflow $congestion_report "global route after tap balance round $round"
    estimate_parasitics -global_routing
    if {$added == 0} {
        break
    }
}
balance_round final func_slow 1e9 $report
foreach line [scene_slacks] {
    puts $report "  $line"
}

# Slew and load limits on the global routes, always; setup and hold only where they miss their
# margin. Repaired cells are placed and their nets routed again.
set worst_setup [worst_over_scenes max]
set worst_hold [worst_over_scenes min]
global_route -start_incremental
release_scan_enable
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
hold_scan_enable
if {$worst_setup < $route_setup_margin || $worst_hold < $hold_margin} {
    # -skip_pin_swap: see stage 8 (rebuilt cones broke a scan chain on layout run J)
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_delay_cells
}
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $congestion_report
require_no_overflow $congestion_report "global route after repair"
estimate_parasitics -global_routing
puts $report "timing on global routes, after repair:"
foreach line [scene_slacks] {
    puts $report "  $line"
}

# Antennas: diodes where the ratio comes within the margin of the limit
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} {
        incr diodes
    }
}
puts $report "antenna diodes: $diodes"
require_no_overflow $congestion_report "global route after antenna repair"
set antenna_violations [check_antennas -report_file $report_dir/10_antennas.rpt]
puts $report "antenna violations on global routes: $antenna_violations"

connect_supplies
check_placement -verbose -report_file_name $report_dir/10_check_placement.rpt
close $report

save_stage 10_global_route
