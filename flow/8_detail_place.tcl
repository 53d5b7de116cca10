# Stage 8: design and setup repair, detailed placement, and the placed database as DEF for the early sign-off
source flow/settings.tcl
source flow/util.tcl
source scripts/spare_util.tcl

open_stage 7_scan_stitch
read_sdc $place_sdc
source $rc_script
set_routing_layers -signal $route_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Register groups' clock gates: each gate whose flops are more than gate_fanout or span more than
# gate_span is copied, and the flops are shared out among the copies by location, so that each copy
# drives at most gate_fanout flops within gate_span and stands among them. The copies take the
# gate's clock, enable and scan enable nets; design repair below then buffers the enable nets.
# Clusters of at most limit points whose bounding box spans at most span (x plus y). Each cluster
# starts from the remaining point of least x plus y and takes the point that widens its box least,
# until it is full or no point fits. Halving the points by count, as the flow did up to release
# 2.1, left 1,530 of 2,296 gates of layout run M4 with one or two flops.
proc split_by_location {points limit span} {
    set left $points
    set clusters {}
    while {[llength $left]} {
        # Seed: least x plus y
        set seed_index 0
        set seed_key ""
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] iterm x y
            if {$seed_key eq "" || $x + $y < $seed_key} {
                set seed_key [expr {$x + $y}]
                set seed_index $index
            }
        }
        set cluster [list [lindex $left $seed_index]]
        lassign [lindex $left $seed_index] iterm x_min y_min
        set x_max $x_min
        set y_max $y_min
        set left [lreplace $left $seed_index $seed_index]

        # Grow by the point that widens the box least
        while {[llength $cluster] < $limit && [llength $left]} {
            set best_index -1
            set best_size ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [lindex $left $index] iterm x y
                set size [expr {max($x_max, $x) - min($x_min, $x) + max($y_max, $y) - min($y_min, $y)}]
                if {$size <= $span && ($best_size eq "" || $size < $best_size)} {
                    set best_size $size
                    set best_index $index
                }
            }
            if {$best_index < 0} {
                break
            }
            set point [lindex $left $best_index]
            lassign $point iterm x y
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
            lappend cluster $point
            set left [lreplace $left $best_index $best_index]
        }
        lappend clusters $cluster
    }
    return $clusters
}

set group_gates {}
foreach inst [$block getInsts] {
    # The islands' gates are fixed spares, not register groups' gates
    if {[[$inst getMaster] getName] eq $group_clock_gate && ![string match "${spare_prefix}*" [$inst getName]]} {
        lappend group_gates $inst
    }
}
set gate_master [[ord::get_db] findMaster $group_clock_gate]

# Shares a gate's flops out among the gate and new copies by location, each copy among its flops;
# new copies are named NAME_copyK after the netlist's gate NAME. Returns the number of copies added.
proc split_gate {gate} {
    global gate_fanout gate_span gate_master
    set block [ord::get_db_block]
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok px py
        lappend points [list $iterm $px $py]
    }
    if {![llength $points]} {
        return 0
    }
    set clusters [split_by_location $points $gate_fanout [to_dbu $gate_span]]
    set index 0
    set added 0
    foreach cluster $clusters {
        set sx 0.0
        set sy 0.0
        foreach point $cluster {
            set sx [expr {$sx + [lindex $point 1]}]
            set sy [expr {$sy + [lindex $point 2]}]
        }
        set cx [expr {int($sx / [llength $cluster])}]
        set cy [expr {int($sy / [llength $cluster])}]
        if {$index == 0} {
            set copy $gate
        } else {
            # Copies are NAME_copyK of the netlist's gate NAME (tools/merge_gate_copies.py merges
            # them back for the equivalence check); a copy of a copy takes the next free K
            set base [$gate getName]
            regexp {^(.*)_copy[0-9]+$} $base -> base
            set number $index
            while {[$block findInst "${base}_copy$number"] ne "NULL"} {
                incr number
            }
            set name "${base}_copy$number"
            set copy [odb::dbInst_create $block $gate_master $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net_base [$gated_net getName]
            regexp {^(.*)_copy[0-9]+$} $net_base -> net_base
            set net_number $number
            while {[$block findNet "${net_base}_copy$net_number"] ne "NULL"} {
                incr net_number
            }
            set net [odb::dbNet_create $block "${net_base}_copy$net_number"]
            [$copy findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            set group [$gate getGroup]
            if {$group ne "NULL"} {
                $group addInst $copy
            }
            incr added
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr index
    }
    return $added
}

set gate_copies 0
foreach gate $group_gates {
    incr gate_copies [split_gate $gate]
}
puts "clock gates: [llength $group_gates] in the netlist, $gate_copies copies added, at most $gate_fanout flops a gate within $gate_span um"

# Port buffers: every signal port meets one buffer next to its pin, not the logic. The clock ports
# keep their nets for the clock stage; clk_scan is no clock in func mode, so it is held out here.
set clock_ports {clk_core clk_link clk_apb clk_scan}
set port_buffer_cell sg13g2_buf_4
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set held {}
foreach name $clock_ports {
    set net [[$block findBTerm $name] getNet]
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
buffer_ports -buffer_cell $port_buffer_cell
foreach net $held {
    $net setDoNotTouch 0
}

# Ports that buffer_ports leaves out: inputs under case analysis (tst_mode, tst_scan_en), whose loads
# switch in the test modes. An output driven by a tie cell does not switch and keeps it.

proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {![llength $cells]} {
            return 1
        }
        return [expr {[llength $cells] == 1 && [string match {sg13g2_buf_*} [lindex $cells 0]]}]
    }
    if {[llength $cells] != 1} {
        return 0
    }
    set cell [lindex $cells 0]
    return [expr {[string match {sg13g2_buf_*} $cell] || $cell in [list $::tiehi_cell $::tielo_cell]}]
}

set inserted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || [port_buffered $bterm]} {
        continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[$bterm getIoType] ne "INPUT"} {
        error "output $name is not buffered after buffer_ports"
    }
    set pins {}
    foreach load $loads {
        lappend pins [sta::find_pin $load]
    }
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins -location [port_pin_location $bterm] \
        -buffer_name [string map {[ _ ] {}} $name]_port_buffer -net_name [string map {[ _ ] {}} $name]_buffered
    incr inserted
}

# Each new port buffer moves next to its pin, inside the core; legalization below takes it to the
# nearest free site
proc port_of_buffer {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            return [lindex [$net getBTerms] 0]
        }
    }
    return ""
}

proc farthest_port_buffer {insts} {
    set farthest 0.0
    foreach inst $insts {
        lassign [port_pin_location [port_of_buffer $inst]] pin_x pin_y
        lassign [$inst getLocation] x y
        set distance [expr {abs([to_um $x] - $pin_x) + abs([to_um $y] - $pin_y)}]
        set farthest [expr {max($farthest, $distance)}]
    }
    return $farthest
}

set core [$block getCoreArea]
set port_buffers {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [port_of_buffer $inst] eq ""} {
        continue
    }
    set box [[port_of_buffer $inst] getBBox]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend port_buffers $inst
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports && ![port_buffered $bterm]} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    error "[llength $unbuffered] ports meet logic with no buffer: [lrange $unbuffered 0 9]"
}

# Slew, load and fanout limits, the scan nets' included; legalizing moves cells, so a second round
# repairs what the first legalization stretched. The margins allow for routed wires: on the first
# full pass the scan-enable nets read about half their routed slew here, and one SRAM output 10%
# under its routed load.
# Every mode holds tst_scan_en constant, which leaves the scan-enable tree without transitions and
# out of the repair; the case comes off for the repair and the check after it.
unset_case_analysis [get_ports tst_scan_en]
# Up to four rounds: with the register groups on gated clocks, the frame bus runs straight to the
# slices' staging registers, and legalizing after the second round left nine pins over the limit.
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
    join_groups $group_join_margin
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "design repair round $round: $left slew or capacitance violations after legalizing"
    if {$round >= 2 && $left == 0} {
        break
    }
}

# Drivers of nets still over their slew limit. repair_design can leave a long net on a small buffer
# that its own estimate passes: with the netlist of the crossing-scoped constraints, one threshold write
# net of 1,600 um kept a sg13g2_buf_2 and four pins over the limit through three rounds. Such buffers
# are sized up to sg13g2_buf_16, which the kit's fanout and load limits allow on one net.
# Up to three passes of sizing, each followed by a round of design repair on what is left
set sized {}
set held {}
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    if {[sta::max_slew_violation_count] == 0} {
        break
    }
    set violator_report $report_dir/8_limits_before_sizing.rpt
    sta::redirect_file_begin $violator_report
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set violator_file [open $violator_report r]
    foreach line [split [read $violator_file] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line all pin_name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $pin_name]]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            if {[lsearch -exact $sized [get_full_name $inst]] >= 0 || $master eq "sg13g2_buf_16"} {
                # The driver is as strong as it gets: a repeater halfway to the far load
                set pin [get_pins $pin_name]
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set load_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                set driver_inst [[ord::get_db_block] findInst [get_full_name $inst]]
                lassign [$load_inst getLocation] lx ly
                lassign [$driver_inst getLocation] dx dy
                set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
                    -location [list [to_um [expr {($lx + $dx) / 2}]] [to_um [expr {($ly + $dy) / 2}]]] \
                    -buffer_name slew_repeater -net_name slew_repeater]
                continue
            }
            # The strong driver is held against the next round's resizing, which took such
            # buffers back down to sg13g2_buf_1 on its own estimate
            if {[string match {sg13g2_buf_*} $master] && $master ne "sg13g2_buf_16"} {
                replace_cell $inst sg13g2_buf_16
                set_dont_touch $inst
                lappend sized [get_full_name $inst]
            } elseif {![string match {sg13g2_buf_*} $master]} {
                # A logic cell or flop on a long net: a strong buffer goes right behind it
                lassign [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation] x y
                set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name $net] \
                    -location [list [to_um $x] [to_um $y]] -buffer_name slew_driver -net_name slew_driver]
                set_dont_touch [sta::find_instance [$buffer getName]]
                lappend held [$buffer getName]
                lappend sized [get_full_name $inst]
            }
        }
    }
    close $violator_file
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
    join_groups $group_join_margin
    detailed_placement -max_displacement $max_displacement
}
puts "drivers of nets over their slew limit sized up or buffered: [llength $sized] ($sized)"
foreach name [concat $sized $held] {
    set inst [sta::find_instance $name]
    if {$inst ne "NULL" && $inst ne ""} {
        unset_dont_touch $inst
    }
}

# No pin over its slew or capacitance limit on the placement estimate, the scan-enable tree included
estimate_parasitics -placement
set limit_report $report_dir/8_limits.rpt
sta::redirect_file_begin $limit_report
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and capacitance violations after design repair: $limit_violations"
if {$limit_violations > 0} {
    save_stage 8_detail_place_failed
    error "$limit_violations slew or capacitance violations after design repair, placement estimate; see $limit_report,\
        layout in $result_dir/8_detail_place_failed.odb"
}
set_case_analysis 0 [get_ports tst_scan_en]
# Setup in func mode with ideal clocks, the reset's recovery included
# -skip_pin_swap: the repair keeps logic and pin order. Its rebuilt cones are proved with tst_scan_en
# held at 0, where a scan input is unobservable: on layout run J stage 10 rebuilt 12 cones (RSZ-9903)
# and left u_engine.u_drain.pend[24][2]'s SCD on an inverter's output, which broke chain 1 (the scan
# check of make checks; runs/timing_160/layout_runs.rst).
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_groups $group_join_margin
detailed_placement -max_displacement $max_displacement
# improve_placement swaps cells to shorten wires and took a register group's gate 380 um from its one
# flop towards the gate's enable logic (u_regs.u_answer_gate to u_regs.ack_err, sign-off clock slew
# 202 ps at the typical corner): the clock gates stand where their flops are, so they are fixed while
# it runs
set held_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_clock_gate && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held_gates $inst
    }
}
improve_placement
foreach inst $held_gates {
    $inst setPlacementStatus PLACED
}
# improve_placement moves flops away from their fixed gates: on the first layout of release 2.0 a
# u_xdet gate copy stood 418 um from one of its flops (sign-off clock slew 222 ps at the typical
# corner). Each gate goes back among its flops, and one whose flops now span more than gate_span is
# split again; the legalizer then takes the gates to free sites.
set regathered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_clock_gate && ![string match "${spare_prefix}*" [$inst getName]]} {
        incr regathered [split_gate $inst]
    }
}
puts "clock gates after improve_placement: each among its flops again, $regathered more copies"
detailed_placement -max_displacement $max_displacement
# Spare reach at placement: make checks in CI reads this database. On the placement of commit 23c3d4d
# u_regs.late_count[16] stood 167.8 um from spare_i64; stage 12 pulled it in the routed layout only.
# Cells over place_pull_select from the nearest island centre move to place_pull_target from it, and
# the legalizer places them.
lassign [pull_far_cells $place_pull_select $place_pull_target] pulled pull_lines
puts "spare reach: [llength $pulled] cells over $place_pull_select um from an island centre pulled toward it"
foreach line $pull_lines {
    puts $line
}
detailed_placement -max_displacement $max_displacement
connect_supplies

# Legality is a stage result: check_placement stops the flow on any violation
check_placement -verbose -report_file_name $report_dir/8_check_placement.rpt
puts "check_placement: clean"

set port_line [format "port buffers: %d, %d of them by insert_buffer; farthest %.1f um from its pin, placed" \
    [llength $port_buffers] $inserted [farthest_port_buffer $port_buffers]]
puts $port_line

estimate_parasitics -placement
set report [open $report_dir/8_detail_place.txt w]
puts $report "worst setup slack, func mode: [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative slack, func mode: [format %.3f [sta::total_negative_slack -max]] ns"
puts $report $port_line
puts $report "spare reach: [llength $pulled] cells pulled toward their island centre"
foreach line $pull_lines {
    puts $report "spare reach: $line"
}
close $report
report_design_area

save_stage 8_detail_place
write_def $result_dir/placed.def
