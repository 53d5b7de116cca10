# Stage 11: detailed routing with antenna repair; a layout with markers left is written under its own
# name for examination, and the stage fails
source flow/settings.tcl
source flow/util.tcl
source tools/route_hooks.tcl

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

# Views: slow and fast corner; the router weighs slack
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/10_global_route.odb
source $rc_script

# Modes and scenes as in stage 9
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

# Detailed route
set_thread_count $route_threads
file mkdir $report_dir
set drc_report $report_dir/11_route_drc.rpt
set route_options [list -output_drc $drc_report -or_seed $route_seed \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]
file delete -force $drc_report
detailed_route {*}$route_options
set diodes_before [diode_count]

# Antennas left on the detailed routes: diodes, then the router again from the wires it left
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

# Nets whose wires still close a ring are routed again alone: their wires go, the global router
# gives them new guides, and the detailed router routes just them. A ring that comes back runs
# through a pin of several shapes (a21oi_2's A2 is a U on Metal1): from the second round the cell
# with the pin nearest the ring moves two sites, and the nets of every cell that moved are routed
# again too.
proc ring_list {file} {
    write_wiring_faults $file
    set rings {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Loop (\S+) \S+ \(([-0-9.]+), ([-0-9.]+)\)} $line -> name x y]} {
            lappend rings [list [string map {\\ {}} $name] $x $y]
        }
    }
    close $channel
    return $rings
}

proc nearest_movable_inst {net x y} {
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] ok px py
        set distance [expr {abs([to_um $px] - $x) + abs([to_um $py] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc inst_locations {} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    return $locations
}

set ring_rounds 5
# Reach around a ring on a net of fixed cells whose other nets are routed again with it, um
set ring_reach 15.0
set wiring_file $report_dir/11_wiring_rings.rpt
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
for {set round 1} {$round <= $ring_rounds} {incr round} {
    set rings [ring_list $wiring_file]
    if {![llength $rings]} {
        break
    }
    set nets {}
    foreach ring $rings {
        lassign $ring name x y
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of a ring not found"
        }
        lappend nets $net
    }
    puts "round $round, routing again the nets with rings: [lmap ring $rings {lindex $ring 0}]"
    if {$round >= 2} {
        set before [inst_locations]
        foreach ring $rings {
            lassign $ring name x y
            set inst [nearest_movable_inst [$block findNet $name] $x $y]
            if {$inst eq ""} {
                # A net of fixed cells alone (a spare island's tie net, whose cell takes the tie on
                # every input): nothing on it may move, so every net of the cells within ring_reach
                # um of the ring is routed again with it, which gives the router other room
                set added 0
                foreach other [$block getInsts] {
                    set box [$other getBBox]
                    if {[to_um [$box xMax]] < $x - $ring_reach || [to_um [$box xMin]] > $x + $ring_reach || \
                        [to_um [$box yMax]] < $y - $ring_reach || [to_um [$box yMin]] > $y + $ring_reach} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
                            lappend nets $net
                            incr added
                        }
                    }
                }
                puts "ring on $name: no movable cell on the net; $added more nets within $ring_reach um routed again"
                continue
            }
            lassign [$inst getLocation] ix iy
            $inst setLocation [expr {$ix + 2 * int(round($site_width * [$block getDbUnitsPerMicron]))}] $iy
            puts "ring on $name: [$inst getName] moves two sites east"
        }
        detailed_placement -max_displacement $max_displacement
        foreach inst [$block getInsts] {
            if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
                        lappend nets $net
                    }
                }
            }
        }
        connect_supplies
    }
    global_route -start_incremental -allow_congestion
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    # Each round routes with another seed, so that the router does not take the same ring again
    # (spare_i49_lo_0 on the first layout with the release 2.0 RTL kept its ring through three
    # rounds at the stage's seed)
    set options $route_options
    lset options [expr {[lsearch -exact $options -or_seed] + 1}] [expr {$route_seed + $round}]
    detailed_route {*}$options
    mend_routes
}

# Results: the router's checker afresh, antennas, opens and rings
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
set markers [report_violations $drc_report]
set_thread_count $threads
set antenna_violations [check_antennas -report_file $report_dir/11_antennas.rpt]
set wiring_faults [wiring_fault_count]
set clean [expr {$markers == 0 && $antenna_violations == 0 && $wiring_faults == 0}]

# The database and DEF come before extraction, which drops the router's patches
set stage [expr {$clean ? "11_detail_route" : "11_detail_route_failed"}]
save_stage $stage
write_def $result_dir/$stage.def

# Timing on extracted wires (write_extracted_spef, the cut layers at extract_cut_resistance), the
# rules' nominal capacitance in every scene
set extracted $result_dir/11_detail_route_extracted.spef
write_extracted_spef $rcx_rules $extracted
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $extracted
}
set report [open $report_dir/11_detail_route.txt w]
puts $report "detailed route of $result_dir/10_global_route.odb, $route_threads threads, seed $route_seed, written as $stage.odb"
puts $report "router markers: $markers"
puts $report "antenna violations: $antenna_violations; diodes: [diode_count], of which [expr {[diode_count] - $diodes_before}] added after detailed routing"
puts $report "wiring faults: $wiring_faults"
puts $report "timing on extracted wires (the kit's pattern rules, cut layers at extract_cut_resistance $extract_cut_resistance):"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "  %-14s setup %8.3f ns  hold %8.3f ns" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
close $report

if {!$clean} {
    error "detailed route: $markers markers, $antenna_violations antenna violations, $wiring_faults wiring faults; layout in $result_dir/$stage.odb, markers in $drc_report"
}
