# Tap balance of the clk_core tree, sourced by stage 10 on the global routes.
#
# Stage 9's trunk feeds 16 taps within 0.05 ns of each other; the tree builder's subtree below each tap
# has as many levels as its sinks need, so the taps' flops arrive at different times: on the first
# routed layout of release 2.0 the taps' mean flop arrivals spread over 0.236 ns at the slow corner
# (1.988 to 2.224 ns), and the flops as a whole over 0.378 ns against the 0.25 ns that the flop
# spread may take. Here each tap whose flops' mid-range (halfway between its earliest and latest
# flop) lies earlier than the latest tap's gets one buffer stage between the tap and its subtree a
# round, until it lies within balance_tolerance of it or balance_rounds have run. The stages are of
# the tap's own cell, so that they scale with the corner as the rest of the tree does, and are
# dont_touch. Arrivals are those of func mode at the slow corner on the global routes.

# The trunk tap that a register's clock pin hangs under: the first cell named clk_core_tap_* up the
# clock path, through buffers, clock gates and the balance stages; "" for none
proc balance_tap_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 40} {incr step} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match clk_core_tap_* [$driver getName]] && ![string match *_balance* [$driver getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Late arrival of clk_core's rising edge at a clock pin in a scene, in ns; "" if it does not arrive
proc balance_arrival {scene pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 $pin
    }
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

# Earliest and latest flop arrival under each tap: dict tap -> {min max count}
proc balance_tap_ranges {scene} {
    set block [ord::get_db_block]
    set ranges [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set tap [balance_tap_of $inst]
        if {$tap eq ""} {
            continue
        }
        set late [balance_arrival $scene $pin]
        if {$late eq ""} {
            continue
        }
        if {![dict exists $ranges $tap]} {
            dict set ranges $tap [list $late $late 1]
        } else {
            lassign [dict get $ranges $tap] low high count
            dict set ranges $tap [list [expr {min($low, $late)}] [expr {max($high, $late)}] [expr {$count + 1}]]
        }
    }
    return $ranges
}

# The cell that drives a tap's subtree: the tap, or the last balance stage below it
proc balance_bottom {tap_inst} {
    set inst $tap_inst
    while {1} {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match *_balance* [[lindex $loads 0] getName]]} {
            set inst [lindex $loads 0]
        } else {
            return [list $inst $output]
        }
    }
}

# One round: a stage below every tap whose mid-range lies more than the tolerance before the latest
# tap's. Returns the number of stages added; writes the taps' figures to the report channel.
proc balance_round {round scene tolerance report} {
    set block [ord::get_db_block]
    set ranges [balance_tap_ranges $scene]
    if {[dict size $ranges] == 0} {
        error "clock balance: no flop found under a clk_core tap"
    }
    set target -1e9
    set low_all 1e9
    set high_all -1e9
    dict for {tap range} $ranges {
        lassign $range low high count
        set target [expr {max($target, ($low + $high) / 2.0)}]
        set low_all [expr {min($low_all, $low)}]
        set high_all [expr {max($high_all, $high)}]
    }
    puts $report [format "round %s: %d taps, flops %.3f to %.3f ns (spread %.3f), latest mid-range %.3f ns" \
        $round [dict size $ranges] $low_all $high_all [expr {$high_all - $low_all}] $target]
    set added 0
    foreach tap [lsort [dict keys $ranges]] {
        lassign [dict get $ranges $tap] low high count
        set middle [expr {($low + $high) / 2.0}]
        set short [expr {$target - $middle}]
        set line [format "  %-22s %4d flops %.3f to %.3f ns, mid-range %.3f, short %.3f" $tap $count $low $high $middle $short]
        if {$short > $tolerance} {
            set tap_inst [$block findInst $tap]
            lassign [balance_bottom $tap_inst] bottom output
            set loads {}
            set held {}
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    set load [$iterm getInst]
                    lappend loads [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
                    # The builder's buffers are dont_touch, which bars a buffer ahead of them; they
                    # leave it for the insertion and take it again
                    if {[$load isDoNotTouch]} {
                        unset_dont_touch [sta::find_instance [$load getName]]
                        lappend held [$load getName]
                    }
                }
            }
            set name ${tap}_balance$round
            insert_buffer -buffer_cell [[$tap_inst getMaster] getName] -load_pins $loads -buffer_name $name -net_name $name
            foreach load $held {
                set_dont_touch [sta::find_instance $load]
            }
            # insert_buffer numbers the name; the new stage is the bottom's only load now. It stands at
            # the tap, whose loads it drives, and the legalizer moves it to the nearest free site.
            lassign [balance_bottom $tap_inst] stage
            lassign [$tap_inst getLocation] x y
            $stage setLocation $x $y
            $stage setPlacementStatus PLACED
            set_dont_touch [sta::find_instance [$stage getName]]
            incr added
            append line ", stage $name added"
        }
        puts $report $line
    }
    return $added
}
