# Clock insertion, skew and port-register spread of each domain in each mode, at one corner
#
# Run from the repository root, one corner a session:
#   CLOCK_CORNER=slow tools/pnr.sh -exit scripts/report_clocks.tcl     (slow, typ or fast)
# CLOCK_DB names another database (default build/pnr/9_cts.odb), CLOCK_REPORT another table
# (default build/pnr/reports/clocks_<corner>.txt), CLOCK_SPEF the routed parasitics to time with
# (default: wires estimated from the placement), CLOCK_HANDOFF_DIR a folder of written constraints,
# one file a mode and corner (final_<mode>_<corner>.sdc), whose port budgets' reference registers
# are measured at this corner against the register nearest the mean. CLOCK_HANDOFF_CORNER reads the
# files written for another corner (default: this corner); the check is meant to fail then where
# the corners resolve differently. Exits 1 when a limit is broken or a domain cannot be measured.
source flow/settings.tcl
source flow/util.tcl

# Arguments
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "CLOCK_CORNER $corner: slow, typ or fast"
}
set handoff_dir ""
if {[info exists ::env(CLOCK_HANDOFF_DIR)]} {
    set handoff_dir $::env(CLOCK_HANDOFF_DIR)
}
set handoff_corner $corner
if {[info exists ::env(CLOCK_HANDOFF_CORNER)]} {
    set handoff_corner $::env(CLOCK_HANDOFF_CORNER)
    if {![dict exists $corner_libs $handoff_corner]} {
        error "CLOCK_HANDOFF_CORNER $handoff_corner: slow, typ or fast"
    }
}
set database $result_dir/9_cts.odb
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
}
set table_file $report_dir/clocks_$corner.txt
if {[info exists ::env(CLOCK_REPORT)]} {
    set table_file $::env(CLOCK_REPORT)
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
    if {![file exists $spef]} {
        error "CLOCK_SPEF $spef does not exist"
    }
}

# Limits (the specification, section 13; sign-off's clocks check for port registers)
set insertion_limit 3.0
set skew_limit 0.6
set port_flop_limit 0.3
set port_macro_limit 0.5

# Clocks of the trees in each mode (the specification, section 11): every scanned flop is on clk_scan
# in shift, the APB domain in shift and capture; the controllers' own flops keep clk_core and
# clk_link in every mode
set expected {
    func    {clk_core clk_link clk_apb}
    shift   {clk_scan}
    capture {clk_core clk_link clk_scan}
}
set domains {clk_core clk_link clk_apb clk_scan}

# Views and modes, the tree propagated
set_thread_count $threads
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $database
source $rc_script
set ::clock_tree_built 1
set spef_option {}
if {$spef ne ""} {
    read_spef -name routed $spef
    set spef_option {-spef routed}
}
# Each mode's scene comes before its SDC, so that at_mean_arrival resolves the port budgets at this
# corner on these wires, as sign-off does one corner a session
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    define_scene $mode -mode $mode -liberty [dict get $corner_libs $corner] {*}$spef_option
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
if {$spef eq ""} {
    estimate_parasitics -placement
    set wire_line "estimate_parasitics -placement"
} else {
    set wire_line "parasitics of $spef"
}

# Early and late arrival of the clock's rising edge at a pin, in ns; empty if it does not arrive
proc rise_arrival {scene clock pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# A sink behind a clock selector, or one on a clock port's own net (the controllers' flops): walk
# back from its clock pin through the tree's buffers, however many
proc behind_selector {pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [$pin instance]]]
    set net [[$inst findITerm [get_name [$pin liberty_port]]] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Registers on port paths: the timed ports (asynchronous and static inputs aside) and the
# registers they reach or start from
proc port_register_names {} {
    set skip [concat $::asynchronous_inputs tst_mode]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni $skip} {
            lappend inputs $port
        }
    }
    set names {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [$pin instance]] 1
        }
    }
    return $names
}

proc spread_of {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc show {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}

# Measurements
set lines {}
set extremes {}
set failures {}
lappend lines "Generated by scripts/report_clocks.tcl, CLOCK_CORNER=$corner ([expr {$spef eq "" ? "make clock-report" : "make clock-report-routed"}])"
lappend lines "clock insertion and skew of $database at the $corner corner"
lappend lines "$wire_line; late arrival of the rising edge at each clock pin, from the clock port,"
lappend lines "derates of the SDC included. Sinks are edge-triggered flops and SRAM clock pins behind the clock selectors;"
lappend lines "skew is the largest minus the smallest late arrival. Port spread: the largest distance of a register on a"
lappend lines "port path from the mean of the clock's flops (midway between early and late arrival, as the SDC's budgets)."
lappend lines "Limits: insertion under $insertion_limit ns, skew at most $skew_limit ns, port spread at most $port_flop_limit ns\
(flops) and $port_macro_limit ns (SRAMs)."
# Register groups' clock gates are tree cells: their clock pins are no sinks, their flops are
# The spare islands' gates (names spare_*) are counted apart: closed (GATE tied low), their spare flops
# are sinks all the same, as the timer propagates the clock through the gate
set gate_count 0
set spare_gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $group_clock_gate} {
        if {[string match "${spare_prefix}*" [$inst getName]]} {
            incr spare_gate_count
        } else {
            incr gate_count
        }
    }
}
lappend lines "Clock gates of register groups ($group_clock_gate): $gate_count, counted with the tree cells; the flops behind them are sinks."
lappend lines "Spare islands' clock gates ($group_clock_gate, GATE tied low): $spare_gate_count; the spare flops behind them are sinks."
lappend lines ""
lappend lines [format "%-8s %-9s %6s %5s %9s %7s %7s %7s %7s %5s %6s %6s %9s  %s" \
    mode domain flops srams insertion "min" "skew F" "skew S" "skew FS" ports "port F" "port S" controller result]

foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    set port_names [port_register_names]
    set clock_names {}
    foreach clock [all_clocks] {
        lappend clock_names [get_name $clock]
    }
    foreach domain $domains {
        set wanted [expr {$domain in [dict get $expected $mode]}]
        set present [expr {$domain in $clock_names}]
        if {!$present} {
            if {$wanted} {
                lappend failures "$mode $domain: the clock is missing from $sdc"
                lappend lines [format "%-8s %-9s  missing from the mode's SDC  FAIL" $mode $domain]
            } else {
                lappend lines [format "%-8s %-9s  not in this mode (the specification, section 11)" $mode $domain]
            }
            continue
        }
        # Sinks and their arrivals
        set flop_late {}
        set sram_late {}
        set controller_late {}
        set flop_mid [dict create]
        set sram_mid [dict create]
        set unreached 0
        set extreme_late ""
        set extreme_early ""
        foreach pin [all_registers -rise_clock [get_clocks $domain] -clock_pins -edge_triggered] {
            set inst [$pin instance]
            set gate 0
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $out]} {
                    set gate 1
                }
            }
            if {$gate} {
                continue
            }
            # Case analysis keeps a clock from the registers that the selectors give another
            set times [rise_arrival $mode $domain $pin]
            if {![llength $times]} {
                incr unreached
                continue
            }
            lassign $times early late
            set name [get_full_name $inst]
            set macro [[[[ord::get_db_block] findInst $name] getMaster] isBlock]
            if {!$macro && ![behind_selector $pin]} {
                lappend controller_late $late
                dict set flop_mid $name [expr {($early + $late) / 2}]
                continue
            }
            if {$extreme_late eq "" || $late > $extreme_late} {
                set extreme_late $late
                set latest_name $name
            }
            if {$extreme_early eq "" || $late < $extreme_early} {
                set extreme_early $late
                set earliest_name $name
            }
            if {$macro} {
                lappend sram_late $late
                dict lappend sram_mid $name [expr {($early + $late) / 2}]
            } else {
                lappend flop_late $late
                dict set flop_mid $name [expr {($early + $late) / 2}]
            }
        }
        set all_late [concat $flop_late $sram_late]
        if {![llength $all_late]} {
            if {$wanted} {
                lappend failures "$mode $domain: no sink behind a selector has an arrival"
                lappend lines [format "%-8s %-9s  no sink behind a selector measured  FAIL" $mode $domain]
            } else {
                lappend lines [format "%-8s %-9s  no tree sink (the specification, section 11); controller flops %d, latest %s ns" \
                    $mode $domain [llength $controller_late] [show [expr {[llength $controller_late] ? \
                    [tcl::mathfunc::max {*}$controller_late] : ""}]]]
            }
            continue
        }

        # Insertion and skew
        set insertion [tcl::mathfunc::max {*}$all_late]
        set earliest [tcl::mathfunc::min {*}$all_late]
        set skew_flops [spread_of $flop_late]
        set skew_srams [spread_of $sram_late]
        set skew_all [spread_of $all_late]

        # Port registers around the mean of the flops
        set mean [expr {[tcl::mathop::+ {*}[dict values $flop_mid]] / [dict size $flop_mid]}]
        set port_flop ""
        set port_sram ""
        set port_count 0
        dict for {name time} $flop_mid {
            if {[dict exists $port_names $name]} {
                incr port_count
                set gap [expr {abs($time - $mean)}]
                if {$port_flop eq "" || $gap > $port_flop} {
                    set port_flop $gap
                }
            }
        }
        dict for {name times} $sram_mid {
            if {[dict exists $port_names $name]} {
                incr port_count
                foreach time $times {
                    set gap [expr {abs($time - $mean)}]
                    if {$port_sram eq "" || $gap > $port_sram} {
                        set port_sram $gap
                    }
                }
            }
        }

        # Verdict
        set broken {}
        if {$insertion >= $insertion_limit} {
            lappend broken "insertion [show $insertion] ns"
        }
        foreach {label value} [list flops $skew_flops SRAMs $skew_srams "flops and SRAMs" $skew_all] {
            if {$value ne "" && $value > $skew_limit} {
                lappend broken "skew of $label [show $value] ns"
            }
        }
        if {$port_flop ne "" && $port_flop > $port_flop_limit} {
            lappend broken "port flops [show $port_flop] ns from the mean"
        }
        if {$port_sram ne "" && $port_sram > $port_macro_limit} {
            lappend broken "port SRAMs [show $port_sram] ns from the mean"
        }
        set controller "-"
        if {[llength $controller_late]} {
            set controller "[llength $controller_late]@[show [tcl::mathfunc::max {*}$controller_late]]"
        }
        set result pass
        if {[llength $broken]} {
            set result FAIL
            lappend failures "$mode $domain: [join $broken {, }]"
        }
        lappend extremes [format "%-8s %-9s latest %s ns %s; earliest %s ns %s" $mode $domain \
            [show $extreme_late] $latest_name [show $extreme_early] $earliest_name]
        lappend lines [format "%-8s %-9s %6d %5d %9s %7s %7s %7s %7s %5d %6s %6s %9s  %s" \
            $mode $domain [llength $flop_late] [llength $sram_late] [show $insertion] [show $earliest] \
            [show $skew_flops] [show $skew_srams] [show $skew_all] $port_count [show $port_flop] [show $port_sram] \
            $controller $result]
    }
}

# Stages of the clk_core tree in func mode against the plan's budget (the specification, section 11):
# the port and controller up to the first feeder buffer's input, the feeder and trunk up to the taps'
# outputs, and the leaves below the taps. The budget is the plan's split of the insertion, not a limit.
set stage_budget {1.0 0.8 0.8}
set_mode func
set feeder_in {}
foreach pin [get_pins -quiet clk_core_feeder*/A] {
    set times [rise_arrival func clk_core $pin]
    if {[llength $times]} {
        lappend feeder_in [lindex $times 1]
    }
}
set tap_out {}
foreach pin [get_pins -quiet clk_core_tap_*/X] {
    set times [rise_arrival func clk_core $pin]
    if {[llength $times]} {
        lappend tap_out [lindex $times 1]
    }
}
set core_insertion ""
foreach line $lines {
    if {[regexp {^func +clk_core +\d+ +\d+ +([0-9.]+)} $line -> value]} {
        set core_insertion $value
    }
}
lappend lines ""
if {![llength $feeder_in] || ![llength $tap_out] || $core_insertion eq ""} {
    lappend failures "func clk_core: feeder buffers, taps or the insertion not found, stages not measured"
    lappend lines "clk_core stages in func: not measured (feeder [llength $feeder_in], taps [llength $tap_out])"
} else {
    set controller_end [tcl::mathfunc::min {*}$feeder_in]
    set tap_early [tcl::mathfunc::min {*}$tap_out]
    set tap_late [tcl::mathfunc::max {*}$tap_out]
    lappend lines [format "clk_core stages in func (late arrival, ns; the plan's budget in brackets), %d taps:" [llength $tap_out]]
    lappend lines [format "  port and controller  %6.3f  (%.1f)  clock port to the first feeder buffer's input" \
        $controller_end [lindex $stage_budget 0]]
    lappend lines [format "  feeder and trunk     %6.3f  (%.1f)  to the latest tap output; taps %.3f to %.3f ns" \
        [expr {$tap_late - $controller_end}] [lindex $stage_budget 1] $tap_early $tap_late]
    lappend lines [format "  leaves               %6.3f  (%.1f)  latest tap output to the latest sink" \
        [expr {$core_insertion - $tap_late}] [lindex $stage_budget 2]]
}

# Reference registers of the port budgets in the written constraints, against the register nearest
# the clock's mean at this corner. The mean is taken as the SDC helper states it: the latency of each
# register's active edge, midway between early and late arrival; flops on the rising edge, and the
# lockup latches, whose enable GATE_N is active low, on the falling edge; SRAMs and clock gates left
# out. The register nearest is ranked on its rising edge, flops and latches alike. Stage 14 picks one
# register for the three corners, so the written one may lie farther from the mean at one corner, by
# at most reference_limit.
set reference_limit 0.005
proc reference_pins {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set pins [dict create]
    foreach {all clock pin} [regexp -all -inline \
        {\-clock \[get_clocks \{(\S+)\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict lappend pins $clock $pin
    }
    dict for {clock list} $pins {
        dict set pins $clock [lsort -unique $list]
    }
    return $pins
}
# Early and late arrival of the clock's falling edge at a pin, as a falling transition, less the
# edge's time; empty if it does not arrive
proc fall_latency {scene clock pin} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 $pin
    }
    set head "($clock v) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] {%*[-0-9.:] f %f:%f} early late] != 2} {
        return {}
    }
    set edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}
# {mean {pin rising-edge midpoint ...}} of a clock's registers in a mode
proc register_latencies {mode clock} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    set rising [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set inst [$pin instance]
        if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
            continue
        }
        set gate 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set times [rise_arrival $mode $clock $pin]
        if {[llength $times]} {
            set mid [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
            set sum [expr {$sum + $mid}]
            incr count
            dict set rising [get_full_name $pin] $mid
        }
    }
    foreach pin [all_registers -clock_pins -level_sensitive] {
        set times [fall_latency $mode $clock $pin]
        if {![llength $times]} {
            continue
        }
        set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2}]
        incr count
        set rise [rise_arrival $mode $clock $pin]
        if {[llength $rise]} {
            dict set rising [get_full_name $pin] [expr {([lindex $rise 0] + [lindex $rise 1]) / 2}]
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum / $count}] $rising]
}
if {$handoff_dir ne ""} {
    lappend lines ""
    lappend lines "Reference registers of the port budgets in $handoff_dir/final_<mode>_$handoff_corner.sdc, measured at the"
    lappend lines "$corner corner: distance of the written register"
    lappend lines "and of the nearest register from the mean of the clock's registers (flops on the rising edge, lockup"
    lappend lines "latches on the falling edge), in ns; limit: the written one at most $reference_limit ns farther."
    lappend lines [format "%-8s %-9s %8s  %-17s %s" mode clock mean "nearest / written" "register (nearest / written)"]
    foreach {mode sdc} $mode_sdcs {
        set_mode $mode
        set written_file $handoff_dir/final_${mode}_$handoff_corner.sdc
        if {![file exists $written_file]} {
            lappend failures "$mode: no written constraints $written_file"
            continue
        }
        set written [reference_pins $written_file]
        if {![dict size $written]} {
            lappend failures "$mode: $written_file has no reference register"
            continue
        }
        dict for {clock pins} $written {
            if {[llength $pins] != 1} {
                lappend failures "$mode $clock: [llength $pins] written reference registers, not one"
                continue
            }
            set measured [register_latencies $mode $clock]
            if {![llength $measured]} {
                lappend failures "$mode $clock: no register measured"
                continue
            }
            lassign $measured mean rising
            set nearest ""
            dict for {name time} $rising {
                if {$nearest eq "" || abs($time - $mean) < abs($best)} {
                    set nearest $name
                    set best [expr {$time - $mean}]
                }
            }
            set name [string map {\\ {}} [lindex $pins 0]]
            if {![dict exists $rising $name]} {
                lappend failures "$mode $clock: written reference register $name is no measured register of the clock"
                continue
            }
            set other [expr {[dict get $rising $name] - $mean}]
            set result pass
            if {abs($other) > abs($best) + $reference_limit} {
                set result FAIL
                lappend failures [format "%s %s: written reference register %.4f ns from the mean, nearest %.4f ns" \
                    $mode $clock $other $best]
            }
            lappend lines [format "%-8s %-9s %8.4f  %+.4f / %+.4f  %s / %s  %s" $mode $clock $mean $best $other \
                $nearest $name $result]
        }
    }
}

lappend lines ""
lappend lines "Latest and earliest sinks:"
foreach line $extremes {
    lappend lines "  $line"
}
lappend lines ""
lappend lines "Columns: flops and srams count the sinks; insertion and min are the latest and earliest late arrival (ns);"
lappend lines "skew F, S and FS over flops, SRAMs and both; ports counts the registers on port paths; port F and S their"
lappend lines "largest distance from the mean; controller gives the count of flops on the clock port's own net (the"
lappend lines "controller's synchronizer and counter, ahead of the gate) and their latest arrival, outside the skew."
if {[llength $failures]} {
    lappend lines ""
    lappend lines "FAIL:"
    foreach failure $failures {
        lappend lines "  $failure"
    }
} else {
    lappend lines ""
    lappend lines "PASS: every domain within the limits at the $corner corner"
}

file mkdir [file dirname $table_file]
set out [open $table_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
