# Clock sinks and their arrivals: procedures shared by scripts/report_clocks.tcl and
# scripts/report_sram_lead.tcl, so that both measure skew and flop spread on the same sinks.
# Sourced after flow/settings.tcl and the database; the timer's scenes are named by the caller.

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

# A register that drives a clock (a register group's clock gate): a tree cell, not a sink
proc drives_clock {inst} {
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            return 1
        }
    }
    return 0
}
