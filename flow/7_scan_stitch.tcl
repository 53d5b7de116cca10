# Stage 7: eight scan chains stitched by location, lockups at domain changes, scan enable tree.
# Each chain takes one horizontal band of flops (equal counts), runs east in the band's upper half
# and back west in its lower half, so that both ends lie near the west edge's tst_si and tst_so.
# A band that spans the accumulator row splits at the row, so that its chain crosses the row once.
source flow/settings.tcl
source flow/util.tcl

# Second stages of the RTL's synchronizers, which follow their first stage in the chain
set scan_second_stage_pattern {*sync_stage2*}

open_stage 6_global_place
read_sdc $place_sdc
source $rc_script
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops, their places and domains
set flops {}
array set domain_of {}
array set place_x {}
array set place_y {}
set scan_masters [scan_flop_masters]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set name [$inst getName]
    # Spare flops stay off the chains
    if {[string match "${spare_prefix}*" $name]} {
        continue
    }
    set clocks [clock_domain $inst CLK]
    if {[llength $clocks] != 1} {
        error "$name is clocked by '$clocks' in func mode; one clock expected"
    }
    if {[lsearch -exact $scan_domain_order $clocks] < 0} {
        error "$name is on $clocks, which scan_domain_order lacks"
    }
    set domain_of($name) $clocks
    set box [$inst getBBox]
    set place_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    set place_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops $name
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops"
}

# Middle of the accumulator row: chain halves and scan enable groups keep to one side of it
set row_y0 1e12
set row_y1 0
foreach prefix {u_acc0 u_acc1 u_acc2 u_acc3} {
    set box [[macro_named $prefix] getBBox]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
}
set row_middle [expr {($row_y0 + $row_y1) / 2}]

proc by_y {a b} {
    set d [expr {$::place_y($a) - $::place_y($b)}]
    if {$d == 0} {
        return [string compare $a $b]
    }
    return [expr {$d < 0 ? -1 : 1}]
}

proc by_x {a b} {
    set d [expr {$::place_x($a) - $::place_x($b)}]
    if {$d == 0} {
        return [string compare $a $b]
    }
    return [expr {$d < 0 ? -1 : 1}]
}

# Order within a band: smaller domains first, west to east; the last domain east in the upper half
# and west in the lower half
proc band_order {names} {
    set order {}
    set segments {}
    foreach domain $::scan_domain_order {
        set members {}
        foreach name $names {
            if {$::domain_of($name) eq $domain} {
                lappend members $name
            }
        }
        if {[llength $members]} {
            lappend segments $members
        }
    }
    set last [expr {[llength $segments] - 1}]
    for {set s 0} {$s < $last} {incr s} {
        set order [concat $order [lsort -command by_x [lindex $segments $s]]]
    }
    set rest [lsort -command by_y [lindex $segments $last]]
    set half [expr {[llength $rest] / 2}]
    set below 0
    foreach name $rest {
        if {$::place_y($name) < $::row_middle} {
            incr below
        }
    }
    if {$below > 0 && $below < [llength $rest]} {
        set half $below
    }
    set lower [lrange $rest 0 [expr {$half - 1}]]
    set upper [lrange $rest $half end]
    set order [concat $order [lsort -command by_x $upper] [lsort -decreasing -command by_x $lower]]
    return $order
}

# Bands of equal counts, from south to north
set sorted [lsort -command by_y $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    lappend chains [band_order [lrange $sorted $first $last]]
}

# A synchronizer's first stage may feed only its second stage: that flop follows it directly in the
# chain, so that no lockup or other flop hangs on the first stage's output. The second stage leaves
# its place, in whichever chain it was, and goes right behind its first stage.
set partner_of [dict create]
foreach name $flops {
    if {![string match $scan_first_stage_pattern $name]} {
        continue
    }
    set second {}
    foreach iterm [loads_through_buffers [[[$block findInst $name] findITerm Q] getNet] D] {
        set load [[$iterm getInst] getName]
        if {[string match $scan_second_stage_pattern $load]} {
            lappend second $load
        }
    }
    if {[llength $second] != 1} {
        error "$name: [llength $second] second stages on its output, one expected"
    }
    set second [lindex $second 0]
    if {![info exists domain_of($second)]} {
        error "$name: its second stage $second is no scan flop"
    }
    if {$domain_of($second) ne $domain_of($name)} {
        error "$name: its second stage $second is on $domain_of($second), not $domain_of($name)"
    }
    dict set partner_of $name $second
}
set seconds [dict values $partner_of]
set paired_chains {}
foreach order $chains {
    set paired {}
    foreach name $order {
        if {$name in $seconds} {
            continue
        }
        lappend paired $name
        if {[dict exists $partner_of $name]} {
            lappend paired [dict get $partner_of $name]
        }
    }
    lappend paired_chains $paired
}
set chains $paired_chains

# No chain ends on a synchronizer's first stage: the last flop of the chain's final domain that is
# neither one nor a second stage behind its first moves to the end
set moved {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set tail [lindex $order end]
    if {![first_stage [$block findInst $tail] domain_of]} {
        continue
    }
    set found -1
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        set name [lindex $order $i]
        if {$domain_of($name) ne $domain_of($tail)} {
            break
        }
        if {![first_stage [$block findInst $name] domain_of] && $name ni $seconds} {
            set found $i
            break
        }
    }
    if {$found < 0} {
        error "chain $chain: no flop other than a synchronizer's first stage can end it"
    }
    set name [lindex $order $found]
    set order [lreplace $order $found $found]
    lappend order $name
    lset chains $chain $order
    lappend moved "chain $chain: $tail was last, $name now ends it"
}

# Netlist edits
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

proc new_inst {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The net on a flop's Q, made if Q is open
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $bterm connect $net
    }
    return $net
}

# A tie cell left without loads goes, with its net
proc drop_idle_tie {inst} {
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        $output disconnect
        odb::dbNet_destroy $net
    }
    if {[$output getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
    }
}

proc is_tie {inst} {
    return [expr {[[$inst getMaster] getName] in [list $::tielo_cell $::tiehi_cell]}]
}

# tst_so[i]: the RTL's tie-low gives way to the chain. Returns {net NET} for a net that a new output
# buffer drives, or {pin ITERM} for the input of a port buffer that synthesis or placement put there
proc free_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "${name}_scan"]
        $bterm connect $net
        return [list net $net]
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$driver eq ""} {
        return [list net $net]
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
        if {$loads} {
            $bterm disconnect
            set net [new_net "${name}_scan"]
            $bterm connect $net
        } else {
            $driver disconnect
        }
        drop_idle_tie $inst
        return [list net $net]
    }
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] && $loads == 0} {
        set input [$inst findITerm A]
        lassign [driver_through_buffers [$input getNet]] kind source
        if {$kind ne "inst" || ![is_tie $source]} {
            error "$name is buffered from $kind [expr {$source eq "" ? "" : [$source getName]}], not from a tie cell"
        }
        $input disconnect
        drop_idle_tie $source
        return [list pin $input]
    }
    error "$name is driven by [$inst getName] ([[$inst getMaster] getName]), not a tie cell"
}

# Stitching
set lockups {}
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous ""
    foreach name $order {
        set inst [$block findInst $name]
        set scd [$inst findITerm SCD]
        if {$previous eq ""} {
            $scd connect [port_net "tst_si\[$chain\]"]
        } elseif {$domain_of($previous) eq $domain_of($name)} {
            $scd connect [q_net [$block findInst $previous]]
        } else {
            # Lockup latch, open while the launching domain's clock is low
            set source [$block findInst $previous]
            set latch [new_inst $lockup_cell "scan_lockup_${chain}_$lockup_count" $place_x($name) $place_y($name)]
            set tie [new_inst $tiehi_cell "scan_lockup_tie_${chain}_$lockup_count" $place_x($name) $place_y($name)]
            set high [new_net "scan_lockup_high_${chain}_$lockup_count"]
            set out [new_net "scan_lockup_q_${chain}_$lockup_count"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect [q_net $source]
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            [$latch findITerm Q] connect $out
            $scd connect $out
            lappend lockups [list $chain [$latch getName] $previous $domain_of($previous) $name $domain_of($name)]
            incr lockup_count
        }
        set previous $name
    }

    # Scan output through a buffer: the port's own, if it has one
    set tail [$block findInst $previous]
    lassign [free_output "tst_so\[$chain\]"] kind object
    if {$kind eq "pin"} {
        $object connect [q_net $tail]
    } else {
        set buffer [new_inst $scan_out_buffer "scan_out_buf_$chain" $place_x($previous) $place_y($previous)]
        [$buffer findITerm A] connect [q_net $tail]
        [$buffer findITerm X] connect $object
    }
}

# Scan enable tree: groups of at most scan_fanout pins, split along the longer side,
# a buffer at each group's centre, level by level up to one root on tst_scan_en
proc split_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    # Split in proportion to whole groups, so that groups come out nearly full
    set count [llength $sorted]
    set groups [expr {($count + $limit - 1) / $limit}]
    set half [expr {$count * ($groups / 2) / $groups}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

# Buffer cell by level, from the flops up. The nets above level 0 span hundreds of microns: with
# sg13g2_buf_2 throughout, the level-2 inputs saw 4.48 ns transition at the slow corner after routing.
set scan_enable_cells [list $scan_enable_buffer sg13g2_buf_8 sg13g2_buf_16]
set scan_enable_fanouts [list $scan_fanout $scan_fanout 4]
set scan_enable_slew_limit 1.0

set sinks {}
foreach name $flops {
    lappend sinks [list [[$block findInst $name] findITerm SCE] $place_x($name) $place_y($name)]
}

# Register groups' clock gates: the RTL ties SCE low, as it has no chains. Their SCE joins the tree,
# so that in shift every gate is open and every flop behind it shifts. The islands' gates are spares:
# their SCE stays on the island's tie, as their flops are on no chain.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_clock_gate && ![string match "${spare_prefix}*" [$inst getName]]} {
        lappend gates $inst
    }
}
set gate_count 0
foreach inst $gates {
    set iterm [$inst findITerm SCE]
    set tie_net [$iterm getNet]
    $iterm disconnect
    if {$tie_net ne "NULL"} {
        foreach tie_iterm [$tie_net getITerms] {
            if {[$tie_iterm isOutputSignal] && [is_tie [$tie_iterm getInst]]} {
                drop_idle_tie [$tie_iterm getInst]
            }
        }
    }
    set box [$inst getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr gate_count
}
puts "scan enable sinks: [llength $flops] flops, $gate_count clock gates"
set level 0
set buffer_count 0
while {1} {
    # Each side of the accumulator row has a tree of its own; the root joins the two
    set fanout [lindex $scan_enable_fanouts [expr {min($level, [llength $scan_enable_fanouts] - 1)}]]
    if {[llength $sinks] <= $fanout} {
        set groups [list $sinks]
    } else {
        set north {}
        set south {}
        foreach point $sinks {
            if {[lindex $point 2] >= $row_middle} {
                lappend north $point
            } else {
                lappend south $point
            }
        }
        set groups {}
        foreach side [list $north $south] {
            if {[llength $side]} {
                set groups [concat $groups [split_groups $side $fanout]]
            }
        }
    }
    set last_level [expr {[llength $groups] == 1}]
    set next {}
    set index 0
    foreach group $groups {
        set sx 0
        set sy 0
        foreach point $group {
            set sx [expr {$sx + [lindex $point 1]}]
            set sy [expr {$sy + [lindex $point 2]}]
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        # The buffer goes to the member nearest the centre, which lies on rows, not on a macro
        set best ""
        foreach point $group {
            set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $point
            }
        }
        set cx [lindex $nearest 1]
        set cy [lindex $nearest 2]
        set buffer [new_inst [lindex $scan_enable_cells [expr {min($level, [llength $scan_enable_cells] - 1)}]] \
            "scan_enable_buf_${level}_$index" $cx $cy]
        set net [new_net "scan_enable_${level}_$index"]
        [$buffer findITerm X] connect $net
        foreach point $group {
            [lindex $point 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $cx $cy]
        incr index
        incr buffer_count
    }
    set sinks $next
    incr level
    if {$last_level} {
        break
    }
}

# Port buffer: the root stands near the die's centre, far from tst_scan_en. A strong buffer halfway,
# at the scan flop nearest the wire's middle, halves the wire on each side.
set pin_box [[$block findBTerm tst_scan_en] getBBox]
set middle_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 4 + [lindex $sinks 0 1] / 2}]
set middle_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 4 + [lindex $sinks 0 2] / 2}]
set best ""
foreach name $flops {
    set distance [expr {abs($place_x($name) - $middle_x) + abs($place_y($name) - $middle_y)}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $name
    }
}
set buffer [new_inst [lindex $scan_enable_cells end] scan_enable_buf_port $place_x($nearest) $place_y($nearest)]
set net [new_net scan_enable_port]
[$buffer findITerm X] connect $net
[lindex $sinks 0 0] connect $net
[$buffer findITerm A] connect [port_net tst_scan_en]
incr buffer_count

join_groups $group_join_margin
connect_supplies

# Scan enable transition at the slow corner, wires estimated from the placement. Every mode holds
# tst_scan_en constant, which leaves the tree without transitions: the case comes off for this.
unset_case_analysis [get_ports tst_scan_en]
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach inst [$block getInsts] {
    if {![string match {scan_enable_buf_*} [$inst getName]]} {
        continue
    }
    foreach pin_name [list A X] {
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        set slew [get_property $pin slew_max]
        if {$slew > $scan_enable_slew_limit} {
            incr slow_pins
            puts [format "scan enable pin over the limit: %s %.3f ns" [get_full_name $pin] $slew]
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
# The top nets of the tree span half the die and get their repeaters from design repair in stage 8,
# which checks the limit afterwards; here the figure is reported only
set slew_line [format "scan enable tree before repair: worst transition %.3f ns at %s, %d buffer pins over %.1f ns\
    (slow corner, placement estimate)" $worst_slew $worst_pin $slow_pins $scan_enable_slew_limit]
puts $slew_line
set_case_analysis 0 [get_ports tst_scan_en]

# Chain description
set lines {}
lappend lines "# Scan chains of $design, written by flow/7_scan_stitch.tcl from $result_dir/6_global_place.odb"
lappend lines "# chain: scan in, scan out, length; then each flop in shift order with its func-mode clock"
lappend lines "# lockup: chain, latch, launching flop and clock, capturing flop and clock"
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    lappend lengths [llength $order]
    lappend lines "chain $chain tst_si\[$chain\] tst_so\[$chain\] length [llength $order]"
    set position 0
    foreach name $order {
        lappend lines "  $position $name $domain_of($name)"
        incr position
    }
}
foreach lockup $lockups {
    lappend lines "lockup [join $lockup { }]"
}
foreach line $moved {
    lappend lines "# end moved: $line"
}
set chain_file [open $result_dir/scan_chains.txt w]
puts $chain_file [join $lines "\n"]
close $chain_file

set summary [open $report_dir/7_scan_stitch.txt w]
foreach line [list "scan flops $flop_count in $scan_chain_count chains, lengths $lengths" \
    "lockup latches $lockup_count" "scan enable buffers $buffer_count in $level levels" $slew_line \
    "synchronizer first stages with their second stage behind them: [dict size $partner_of]" {*}$moved] {
    puts $line
    puts $summary $line
}
close $summary

save_stage 7_scan_stitch
