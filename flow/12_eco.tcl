# Stage 12: post-route ECO; slew, load, fanout, setup and hold repaired on the extracted wires of the
# routed layout, the new and resized cells placed, their nets routed again
source flow/settings.tcl
source flow/util.tcl
source tools/route_hooks.tcl
source scripts/spare_util.tcl

# Violations that the router's report lists; a missing report is an error, not a clean route
proc report_violations {file} {
    if {![file exists $file]} {
        error "detailed route wrote no violation report $file"
    }
    set count 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
            incr count
        }
    }
    return $count
}

# Parasitics of the routed wires, a file for each corner (write_extracted_spef, the cut layers at
# extract_cut_resistance): its rules of spef_corners, its capacitance scale of eco_cap_scale
proc write_extracted_wires {name} {
    foreach corner {slow fast} {
        set extracted $::result_dir/${name}_$corner.spef
        write_extracted_spef [dict get $::spef_corners $corner] $extracted
        set channel [open $extracted r]
        set text [read $channel]
        close $channel
        set scale [dict get $::eco_cap_scale $corner]
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
            error "$extracted has no line *C_UNIT 1 PF to scale"
        }
        set channel [open $extracted w]
        puts -nonewline $channel $text
        close $channel
    }
}

# Each scene of a mode times its corner's file, for setup, hold and limits alike
proc read_extracted_wires {name mode} {
    foreach corner {slow fast} {
        read_spef -corner ${mode}_$corner $::result_dir/${name}_$corner.spef
    }
}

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

# The timer gives a net held constant by set_case_analysis no slew, so the scan enable tree, which
# tst_scan_en holds in every mode, shows no limit. Sign-off reads its slew, so functional mode has
# tst_scan_en free while limits are counted and repaired.
proc free_scan_enable {} {
    set_mode func
    unset_case_analysis [get_ports tst_scan_en]
}

proc hold_scan_enable {} {
    set_mode func
    set_case_analysis 0 [get_ports tst_scan_en]
}

# Pins over a limit (max_slew, max_capacitance, max_fanout) in any slow-corner scene
proc limit_pins {kind} {
    free_scan_enable
    set pins {}
    set file $::report_dir/12_eco_limits.tmp
    foreach {mode sdc} $::mode_sdcs {
        report_check_types -$kind -violators -scenes ${mode}_slow > $file
        set channel [open $file r]
        while {[gets $channel line] >= 0} {
            if {[string match "*(VIOLATED)*" $line]} {
                lappend pins [lindex $line 0]
            }
        }
        close $channel
    }
    file delete $file
    hold_scan_enable
    return [llength [lsort -unique $pins]]
}

# Master of each instance
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Master, place and orientation of each instance
proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Placed cells set LOCKED, those with the same master as in the given dictionary alone if one is
# given; returns them
proc lock_placed {{masters {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {[dict size $masters] > 0 && (![dict exists $masters $name] \
            || [dict get $masters $name] ne [[$inst getMaster] getName])} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Each signal net's pins with their cell, place and orientation; a net whose entry changes is
# routed again
proc net_pins {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Nets whose wires close a ring
proc ring_nets {file} {
    write_wiring_faults $file
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Loop (\S+) } $line -> name]} {
            lappend names [string map {\\ {}} $name]
        }
    }
    close $channel
    return $names
}

# Scan shift balance on the routed wires. Stage 9 delays the link and APB trees at their selectors
# to the core tree's mean arrival in shift, on placement estimates, which put the core tree about
# 0.5 ns later than routed (shift skew 0.92 ns at the slow corner, layout of commit 513b691).
# Delay buffers come off the end of each chain until the domain's mean arrival in shift lies
# nearest the core tree's at both the slow and the fast corner: the delay buffers and the core trunk
# scale apart between corners, and the fast corner has bound the shift port flops (0.313 ns against
# 0.3 ns on the first full pass). The two corners' scenes are timed in this one session: the shift
# clocks are no generated clocks, so each scene's arrivals equal those of a session with its corner
# alone (seen on the layout built from commit 0fa85a8).
set balance_corners {slow fast}

# Late arrival of clk_scan's rising edge at a pin in the shift scene of a corner; empty if none
proc shift_arrival {corner pin_name} {
    with_output_to_variable text {
        report_arrival -scene shift_$corner -digits 6 $pin_name
    }
    if {![regexp {\(clk_scan \^\) r [0-9.eE+-]+:([0-9.eE+-]+)} $text -> late]} {
        return {}
    }
    return $late
}

# The first cell that is neither a buffer nor a register group's clock gate ahead of a net: the clock
# selector of a tree
proc tree_selector {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [[$driver getMaster] getName] eq $::group_clock_gate} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Mean shift arrival of the flops behind each selector at a corner, by selector name
proc shift_means {corner} {
    set block [ord::get_db_block]
    set sums [dict create]
    set counts [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk_scan] -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        set selector [tree_selector [[$inst findITerm [get_name [$pin liberty_port]]] getNet]]
        if {$selector eq ""} {
            continue
        }
        set late [shift_arrival $corner [get_full_name $pin]]
        if {$late eq ""} {
            continue
        }
        dict incr counts [$selector getName]
        if {![dict exists $sums [$selector getName]]} {
            dict set sums [$selector getName] 0.0
        }
        dict set sums [$selector getName] [expr {[dict get $sums [$selector getName]] + $late}]
    }
    set means [dict create]
    dict for {name sum} $sums {
        dict set means $name [expr {$sum / [dict get $counts $name]}]
    }
    return $means
}

# Delay buffers of a domain's chain, in chain order from its selector. The names carry a number
# that insert_buffer appended, so the order is read from the wiring.
proc delay_chain {domain} {
    set members [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${domain}_delay*" [$inst getName]]} {
            dict set members [$inst getName] $inst
        }
    }
    set chain {}
    dict for {name inst} $members {
        set input_net [[$inst findITerm A] getNet]
        set fed_by_member 0
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $members [[$iterm getInst] getName]]} {
                set fed_by_member 1
            }
        }
        if {!$fed_by_member} {
            lappend chain $inst
        }
    }
    if {[llength $chain] > 1} {
        error "$domain: delay buffers form more than one chain"
    }
    while {[llength $chain] > 0 && [llength $chain] < [dict size $members]} {
        set output_net [[[lindex $chain end] findITerm X] getNet]
        set next ""
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $members [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            error "$domain: the delay chain breaks after [[lindex $chain end] getName]"
        }
        lappend chain $next
    }
    return $chain
}

# Takes the delay buffers off; returns one report line a domain
proc balance_shift {} {
    set_mode shift
    foreach corner $::balance_corners {
        dict set means $corner [shift_means $corner]
    }
    set lines {}
    set chained {}
    foreach domain {clk_link clk_apb} {
        set chain [delay_chain $domain]
        if {![llength $chain]} {
            error "$domain: no delay buffers of stage 9 found"
        }
        set selector [tree_selector [[[lindex $chain 0] findITerm A] getNet]]
        dict set chained $domain [list $chain [$selector getName]]
    }
    # The core tree's selector: the third selector with flops behind it, at every corner
    set core ""
    foreach corner $::balance_corners {
        set found [dict get $means $corner]
        set others {}
        foreach name [dict keys $found] {
            set own 0
            dict for {domain entry} $chained {
                if {[lindex $entry 1] eq $name} {
                    set own 1
                }
            }
            if {!$own} {
                lappend others $name
            }
        }
        if {[dict size $found] != 3 || [llength $others] != 1 || ($core ne "" && $core ne [lindex $others 0])} {
            error "shift balance, $corner corner: [dict size $found] selectors with flops behind them, not 3"
        }
        set core [lindex $others 0]
    }
    set removed {}
    dict for {domain entry} $chained {
        lassign $entry chain selector
        # Gap to the core tree and delay of each buffer of the chain (its output's arrival less its
        # input's), at each corner
        set gaps {}
        set delays {}
        foreach corner $::balance_corners {
            set found [dict get $means $corner]
            lappend gaps [expr {[dict get $found $selector] - [dict get $found $core]}]
            set corner_delays {}
            foreach inst $chain {
                set in [shift_arrival $corner [$inst getName]/A]
                set out [shift_arrival $corner [$inst getName]/X]
                if {$in eq "" || $out eq ""} {
                    error "$domain: no shift arrival at [$inst getName] at the $corner corner"
                }
                lappend corner_delays [expr {$out - $in}]
            }
            lappend delays $corner_delays
        }
        # Buffers go from the second of the chain on, n of them, n the count whose delays leave the
        # smaller worst gap over the corners; the first and the last stay, so that the selector and
        # the builder's tree keep their loads. Taken from the tree's end as before, the last was
        # refused by remove_buffers (RSZ-0097) and the link and APB trees stayed one buffer late,
        # 0.616 ns of shift skew at the slow corner (runs/timing_160/layout_runs.rst, run H).
        set best 0
        set best_error [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
        set sums [lmap gap $gaps {expr {0.0}}]
        for {set n 1} {$n < [llength $chain] - 1} {incr n} {
            set errors {}
            for {set c 0} {$c < [llength $gaps]} {incr c} {
                lset sums $c [expr {[lindex $sums $c] + [lindex $delays $c $n]}]
                lappend errors [expr {abs([lindex $gaps $c] - [lindex $sums $c])}]
            }
            if {[tcl::mathfunc::max {*}$errors] < $best_error} {
                set best $n
                set best_error [tcl::mathfunc::max {*}$errors]
            }
        }
        if {$best > 0} {
            foreach inst [lrange $chain 1 $best] {
                lappend removed [$inst getName]
            }
        }
        set parts {}
        for {set c 0} {$c < [llength $gaps]} {incr c} {
            set taken 0.0
            for {set n 1} {$n <= $best} {incr n} {
                set taken [expr {$taken + [lindex $delays $c $n]}]
            }
            lappend parts [format "%s %.3f ns after the core tree, %.3f ns expected after" \
                [lindex $::balance_corners $c] [lindex $gaps $c] [expr {[lindex $gaps $c] - $taken}]]
        }
        lappend lines [format "%s in shift: %s; %d of %d delay buffers taken off" \
            $domain [join $parts {; }] $best [llength $chain]]
    }
    if {[llength $removed]} {
        # The whole chain leaves dont_touch while buffers go: with a dont_touch neighbour,
        # remove_buffers refused one buffer a chain (RSZ-0097, run I's first passes). Those that stay
        # take it again.
        set kept {}
        dict for {domain entry} $chained {
            foreach inst [lindex $entry 0] {
                unset_dont_touch [sta::find_instance [$inst getName]]
                if {[$inst getName] ni $removed} {
                    lappend kept [$inst getName]
                }
            }
        }
        remove_buffers {*}$removed
        foreach name $kept {
            set_dont_touch [sta::find_instance $name]
        }
        # Every buffer named goes, or the balance is not what the report says
        foreach name $removed {
            if {[[ord::get_db_block] findInst $name] ne "NULL"} {
                error "shift balance: remove_buffers left $name in place"
            }
        }
    }
    set_mode func
    return $lines
}


# Flop spread trim of the clk_core tree (the design review, row GR-2: flop spread at most 0.25 ns at
# the slow corner). On the routed wires of stage 11, in func mode at the slow corner: where the latest
# flop lies more than trim_spread after the earliest, a leaf buffer whose every load is such an early
# flop's clock pin goes one size down, and a builder's buffer above only late flops (all in the later
# half of trim_spread), through their clock gates or not, goes one size up. One step each, in round 1;
# the round's routing and extraction then time the result. Layout run K came out at 0.260 ns with the
# core reset synchronizer's early-clock buffer and one sg13g2_buf_2 leaf earliest and a few gated
# flops of u_acc1 and u_regs latest (runs/timing_160/layout_runs.rst).
set trim_spread 0.235
set trim_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Late arrival of clk_core's rising edge at a pin in func mode at the slow corner; empty if none
proc core_arrival {pin_name} {
    with_output_to_variable text {
        report_arrival -scene func_slow -digits 6 $pin_name
    }
    if {![regexp {\(clk_core \^\) r [0-9.eE+-]+:([0-9.eE+-]+)} $text -> late]} {
        return {}
    }
    return $late
}

# Net on a cell's output
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# clk_core flops behind the selector: {db_instance arrival} for each, SRAMs and the controllers' own
# flops (behind the clk_core_registers buffer) left out, as the clock report counts them
proc core_flop_arrivals {} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set net [[$inst findITerm [get_name [$pin liberty_port]]] getNet]
        set driver [clock_net_driver $net]
        if {$driver eq "" || [string match "*_registers*" [$driver getName]]} {
            continue
        }
        set late [core_arrival [get_full_name $pin]]
        if {$late eq ""} {
            continue
        }
        lappend found [list $inst $late $driver]
    }
    if {[llength $found] < 1000} {
        error "clock trim: [llength $found] clk_core flops timed in func mode at the slow corner"
    }
    return $found
}

# A tree cell is dont_touch; it leaves that for the change of size and takes it again
proc resize_tree_cell {inst master_name} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch $held
}

proc next_size {master step} {
    set index [lsearch -exact $::trim_sizes $master]
    if {$index < 0} {
        return ""
    }
    set index [expr {$index + $step}]
    if {$index < 0 || $index >= [llength $::trim_sizes]} {
        return ""
    }
    return [lindex $::trim_sizes $index]
}

proc flop_spread {arrivals} {
    set values [lmap entry $arrivals {lindex $entry 1}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Resizes the drivers; returns the report lines
proc trim_flop_spread {} {
    set_mode func
    set arrivals [core_flop_arrivals]
    lassign [flop_spread $arrivals] earliest latest
    set lines [list [format "clk_core flops %d, slow corner, func: %.3f to %.3f ns, spread %.3f ns (trim above %.3f ns)" \
        [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $::trim_spread]]
    if {$latest - $earliest <= $::trim_spread} {
        return $lines
    }
    set early_limit [expr {$latest - $::trim_spread}]
    set late_limit [expr {$earliest + $::trim_spread}]
    set half_limit [expr {$latest - $::trim_spread / 2.0}]
    array set arrival_of {}
    array set below {}
    foreach entry $arrivals {
        lassign $entry inst late driver
        set arrival_of([$inst getName]) $late
        # The builder's buffer above the flop: its own driver, or the gate's driver for a gated flop
        set above $driver
        if {[[$driver getMaster] getName] eq $::group_clock_gate} {
            set above [clock_net_driver [[$driver findITerm CLK] getNet]]
        }
        if {$above ne ""} {
            lappend below([$above getName]) $late
        }
    }
    # Early side: leaf buffers that drive early flops alone
    set done {}
    foreach entry $arrivals {
        lassign $entry inst late driver
        if {$late >= $early_limit || [$driver getName] in $done} {
            continue
        }
        lappend done [$driver getName]
        set master [[$driver getMaster] getName]
        set smaller [next_size $master -1]
        set all_early 1
        foreach iterm [[driven_net $driver] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [[$iterm getInst] getName]
            if {![info exists arrival_of($load)] || $arrival_of($load) >= $early_limit} {
                set all_early 0
            }
        }
        if {$smaller eq "" || !$all_early} {
            lappend lines [format "  early %.3f ns %s: driver %s (%s) left: %s" $late [$inst getName] [$driver getName] \
                $master [expr {$smaller eq "" ? "no smaller size" : "it drives other sinks"}]]
            continue
        }
        resize_tree_cell $driver $smaller
        lappend lines [format "  early %.3f ns %s: driver %s %s to %s" $late [$inst getName] [$driver getName] $master $smaller]
    }
    # Late side: builder's buffers above late flops alone
    foreach entry $arrivals {
        lassign $entry inst late driver
        if {$late <= $late_limit} {
            continue
        }
        set above $driver
        if {[[$driver getMaster] getName] eq $::group_clock_gate} {
            set above [clock_net_driver [[$driver findITerm CLK] getNet]]
        }
        if {$above eq "" || [$above getName] in $done} {
            continue
        }
        lappend done [$above getName]
        set master [[$above getMaster] getName]
        set larger [next_size $master 1]
        set lowest [tcl::mathfunc::min {*}$below([$above getName])]
        if {$larger eq "" || ![string match clkbuf_* [$above getName]] || $lowest < $half_limit} {
            lappend lines [format "  late %.3f ns %s: buffer %s (%s) left: %s" $late [$inst getName] [$above getName] $master \
                [expr {$larger eq "" ? "no larger size" : ([string match clkbuf_* [$above getName]] ? \
                [format "a flop below it at %.3f ns" $lowest] : "not a tree builder's buffer")}]]
            continue
        }
        resize_tree_cell $above $larger
        lappend lines [format "  late %.3f ns %s: buffer %s %s to %s" $late [$inst getName] [$above getName] $master $larger]
    }
    return $lines
}

# Spare reach: pull_far_cells of scripts/spare_util.tcl, in round 1 after the repairs

# Views: slow and fast corner; the router weighs slack
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/11_detail_route.odb
source $rc_script
set_dont_use $dont_use_cells
set_thread_count $threads
file mkdir $report_dir

# Modes and scenes as in stage 11, each scene with its corner's parasitics before the SDC is read:
# the port budgets count from the registers' mean clock arrival on these wires, as in sign-off
write_extracted_wires 12_eco_before
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_extracted_wires 12_eco_before $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
set_mode func

# Figures before the repair
set drc_report $report_dir/12_eco_drc.rpt
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
set markers_before [report_violations $drc_report]
set slacks_before [scene_slacks]
set slew_before [limit_pins max_slew]
set cap_before [limit_pins max_capacitance]
set fanout_before [limit_pins max_fanout]
set masters_before [instance_masters]
set places_before [instance_places]

# Routing layers and capacity as in stage 10, for the routes of the changed nets
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_options [list -output_drc $drc_report -or_seed $route_seed \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]

# Rounds of repair, placement and routing, each timed on its own extracted wires: a repair buffer
# placed on estimated wires can miss the limit once routed. A round repairs limits always, setup and
# hold where they miss their margin.
set round_lines {}
set rerouted 0
set clean_timing 0
for {set round 1} {$round <= $eco_rounds && !$clean_timing} {incr round} {
    set masters_round [instance_masters]
    set nets_round [net_pins]
    global_route -start_incremental -allow_congestion
    set pulled {}
    if {$round == 1} {
        set balance_lines [balance_shift]
        set trim_lines [trim_flop_spread]
    }
    free_scan_enable
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    hold_scan_enable
    if {[worst_over_scenes max] < $eco_setup_margin} {
        # -skip_pin_swap: see stage 8 (rebuilt cones broke a scan chain on layout run J)
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    # Hold repair shifts neighbours by a site to make room for its buffers; locked, they stay
    if {[worst_over_scenes min] < $hold_margin} {
        set locked [lock_placed]
        unset_dont_use $hold_delay_cells
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use $hold_delay_cells
        unlock $locked
    }
    # The pull comes after the repairs, so that their new buffers are pulled too: on the layout of
    # commit 5ac0c38 a hold buffer of round 1 (hold22722) stood 156.5 um from its island
    if {$round == 1} {
        lassign [pull_far_cells $pull_reach $pull_reach] pulled pull_lines
    }

    # New, resized and pulled cells placed; the others locked where they stand
    set locked [lock_placed $masters_round]
    foreach inst $pulled {
        if {$inst in $locked} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement -max_displacement $max_displacement
    # Legal placement can put a pulled cell back over the limit where the rows near its island are
    # full: on the layout of commit 23c3d4d with the placement's pull, u_regs.late_count[2] went to
    # 130 um and was placed 157.7 um from spare_i64. A cell still over pull_check_reach goes again,
    # each pass 10 um nearer, with every other cell held where it stands.
    if {$round == 1} {
        for {set pass 1} {$pass <= $pull_passes} {incr pass} {
            lassign [pull_far_cells $pull_check_reach [expr {$pull_reach - 10.0 * $pass}]] again again_lines
            if {![llength $again]} {
                break
            }
            foreach line $again_lines {
                lappend pull_lines "pass [expr {$pass + 1}]:$line"
            }
            set held {}
            foreach inst [[ord::get_db_block] getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $again} {
                    $inst setPlacementStatus LOCKED
                    lappend held $inst
                }
            }
            detailed_placement -max_displacement $max_displacement
            unlock $held
            lappend pulled {*}$again
        }
    }
    unlock $locked
    connect_supplies
    check_placement -verbose -report_file_name $report_dir/12_check_placement.rpt

    # Wires of the nets whose pins changed or moved go; the global router gives them new guides
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $nets_round $name] && [dict get $nets_round $name] eq $pins} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    global_route -end_incremental -allow_congestion
    set_thread_count $route_threads
    file delete -force $drc_report
    detailed_route {*}$route_options
    set_thread_count $threads
    incr rerouted $changed

    # Timing of the round on its routed wires
    write_extracted_wires 12_eco_round
    foreach {mode sdc} $mode_sdcs {
        read_extracted_wires 12_eco_round $mode
    }
    set slew_round [limit_pins max_slew]
    set cap_round [limit_pins max_capacitance]
    set fanout_round [limit_pins max_fanout]
    set setup_round [worst_over_scenes max]
    set hold_round [worst_over_scenes min]
    lappend round_lines [format "round %d: %d nets routed again; setup %.3f ns, hold %.3f ns; %d slew, %d capacitance and %d fanout violations" \
        $round $changed $setup_round $hold_round $slew_round $cap_round $fanout_round]
    set clean_timing [expr {$slew_round == 0 && $cap_round == 0 && $fanout_round == 0 \
        && $setup_round >= 0 && $hold_round >= 0}]
}
set diodes_before [diode_count]

# Antennas and rings as in stage 11
set_thread_count $route_threads
set antenna_violations [check_antennas]
for {set round 1} {$round <= $antenna_rounds && $antenna_violations > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    check_placement
    connect_supplies
    file delete -force $drc_report
    detailed_route {*}$route_options
    set antenna_violations [check_antennas]
}

# Rings of wire opened, markers mended where the router left any
mend_routes

# Nets whose wires still close a ring are routed again alone, as in stage 11
set ring_rounds 3
set wiring_file $report_dir/12_eco_wiring_rings.rpt
for {set round 1} {$round <= $ring_rounds} {incr round} {
    set names [ring_nets $wiring_file]
    if {![llength $names]} {
        break
    }
    puts "round $round, routing again the nets with rings: $names"
    global_route -start_incremental -allow_congestion
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "net $name of a ring not found"
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_options
    mend_routes
}

# Junctions that sign-off's extraction reads as cut: four or more segment ends of one layer at a via
# point of the net (scripts/check_route_junctions.py). At such a point, the driver's Via1 of
# _06528_ on the layout of commit 02b890d, sign-off's SPEF had no resistor from the first path of
# the net's DEF to the rest of the net, and the parasitics check failed; the router, the wiring
# check and the flow's extraction see the net whole. The check reads a DEF of the routed design.
# The driver of each net that it finds moves two sites east and the nets of every moved cell are
# routed again, so that the wire takes another shape; the check then runs again.
set junction_rounds 3

# Nets with such a junction; the check's report and net list go to the stage's reports
proc junction_nets {round} {
    set def_file $::result_dir/12_eco_junctions.def
    set nets_file $::report_dir/12_eco_junction_nets_$round.txt
    write_def $def_file
    file delete -force $nets_file
    set status [catch {exec python3 scripts/check_route_junctions.py --tech-lef $::tech_lef \
        --report $::report_dir/12_eco_junctions_$round.rpt --nets-out $nets_file $def_file} output options]
    file delete $def_file
    # Exit 1 means junctions found; any other failure means the check did not run
    if {$status && ([lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" \
        || [lindex [dict get $options -errorcode] 2] != 1)} {
        error "the junction check did not run: $output"
    }
    if {![file exists $nets_file]} {
        error "the junction check wrote no net list $nets_file"
    }
    set channel [open $nets_file]
    # The DEF escapes brackets in names; the database holds them plain
    set names {}
    foreach line [split [string trim [read $channel]] "\n"] {
        lappend names [string map {\\ {}} $line]
    }
    close $channel
    if {$status != ([llength $names] > 0)} {
        error "the junction check's exit status and its net list $nets_file disagree"
    }
    return $names
}

set block [ord::get_db_block]
set junction_lines {}
# The check runs once more than the rounds of routing, so that the last routing is checked too
for {set round 1} {1} {incr round} {
    set names [junction_nets $round]
    lappend junction_lines "junction check $round: [llength $names] nets [join $names { }]"
    if {![llength $names] || $round > $junction_rounds} {
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set drivers {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of the junction check not found"
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || [[$output getInst] isFixed]} {
            error "net $name of the junction check has no movable driver"
        }
        set driver [$output getInst]
        lassign [$driver getLocation] ix iy
        $driver setLocation [expr {$ix + 2 * int(round($site_width * [$block getDbUnitsPerMicron]))}] $iy
        lappend drivers $driver
        puts "junction on net $name: [$driver getName] moves two sites east"
    }
    set locked [lock_placed [instance_masters]]
    foreach driver $drivers {
        $driver setPlacementStatus PLACED
    }
    detailed_placement -max_displacement $max_displacement
    unlock $locked
    connect_supplies
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    global_route -start_incremental -allow_congestion
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    set_thread_count $route_threads
    detailed_route {*}$route_options
    mend_routes
    set_thread_count $threads
    incr rerouted [llength $nets]
    puts "junction round $round: [llength $nets] nets routed again around [llength $names] found"
}
set junctions_left [llength $names]

# Results: the router's checker afresh, antennas, opens and rings
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
set markers [report_violations $drc_report]
set_thread_count $threads
set antenna_violations [check_antennas -report_file $report_dir/12_eco_antennas.rpt]
set wiring_faults [wiring_fault_count]

# The database comes before extraction, which drops the router's patches; it takes the stage's name
# once the figures after the repair are clean
set routed_clean [expr {$markers == 0 && $antenna_violations == 0 && $wiring_faults == 0 && $junctions_left == 0}]
save_stage 12_eco_unchecked

# Figures after the repair, on the new wires
write_extracted_wires 12_eco_after
foreach {mode sdc} $mode_sdcs {
    read_extracted_wires 12_eco_after $mode
}
set slew_after [limit_pins max_slew]
set cap_after [limit_pins max_capacitance]
set fanout_after [limit_pins max_fanout]
set worst_setup [worst_over_scenes max]
set worst_hold [worst_over_scenes min]
set clean [expr {$routed_clean && $slew_after == 0 && $cap_after == 0 && $fanout_after == 0 \
    && $worst_setup >= 0 && $worst_hold >= 0}]
set stage [expr {$clean ? "12_eco" : "12_eco_failed"}]
file rename -force $result_dir/12_eco_unchecked.odb $result_dir/$stage.odb

set masters_after [instance_masters]
set added 0
set resized 0
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $masters_before] {
    if {![dict exists $masters_after $name]} {
        incr removed
    }
}
# Cells that kept their master but not their place; the repairs should leave none
set moved 0
dict for {name place} [instance_places] {
    if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [lindex $place 0] \
        && [dict get $places_before $name] ne $place} {
        incr moved
    }
}

set report [open $report_dir/12_eco.txt w]
puts $report "post-route ECO of $result_dir/11_detail_route.odb, written as $stage.odb"
puts $report "wires extracted with the rules of spef_corners: slow scenes [file tail [dict get $spef_corners slow]], capacitance times [dict get $eco_cap_scale slow]; fast scenes [file tail [dict get $spef_corners fast]], capacitance times [dict get $eco_cap_scale fast]; cut layers at extract_cut_resistance $extract_cut_resistance"
puts $report "margins: slew $eco_slew_margin %, capacitance $eco_cap_margin %, setup $eco_setup_margin ns, hold $hold_margin ns"
puts $report "limits counted and repaired with tst_scan_en free of its case analysis in func mode"
puts $report "before:"
foreach line $slacks_before {
    puts $report "  $line"
}
puts $report "  pins over the slew limit (slow corner): $slew_before"
puts $report "  pins over the capacitance limit (slow corner): $cap_before"
puts $report "  pins over the fanout limit: $fanout_before"
puts $report "  router markers: $markers_before"
foreach line $round_lines {
    puts $report $line
}
foreach line $trim_lines {
    puts $report "clock trim: $line"
}
foreach line $pull_lines {
    puts $report "spare reach: $line"
}
if {![llength $pull_lines]} {
    puts $report "spare reach: no standard cell farther than $pull_reach um from an island centre"
}
set_mode func
lassign [flop_spread [core_flop_arrivals]] earliest latest
puts $report [format "clock trim after the rounds: clk_core flops %.3f to %.3f ns, spread %.3f ns (slow corner, func)" \
    $earliest $latest [expr {$latest - $earliest}]]
foreach line $balance_lines {
    puts $report "shift balance: $line"
}
puts $report "changes: $added cells added, $resized resized, $removed removed, $moved others moved; $rerouted nets routed again"
puts $report "after:"
foreach line [scene_slacks] {
    puts $report "  $line"
}
puts $report "  pins over the slew limit (slow corner): $slew_after"
puts $report "  pins over the capacitance limit (slow corner): $cap_after"
puts $report "  pins over the fanout limit: $fanout_after"
puts $report "  router markers: $markers"
puts $report "  antenna violations: $antenna_violations; diodes: [diode_count], of which [expr {[diode_count] - $diodes_before}] added after detailed routing"
puts $report "  wiring faults: $wiring_faults"
foreach line $junction_lines {
    puts $report "  $line"
}
close $report

if {!$clean} {
    error [format "post-route ECO: %d markers, %d antenna violations, %d wiring faults, %d nets with junctions, %d slew, %d capacitance and %d fanout violations, setup %.3f ns, hold %.3f ns; layout in %s" \
        $markers $antenna_violations $wiring_faults $junctions_left $slew_after $cap_after $fanout_after $worst_setup $worst_hold $result_dir/$stage.odb]
}
