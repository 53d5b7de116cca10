# Clock latencies of every register of one clock at one corner, with each register's clock path
# back to the clock's selector. Experiment of runs/reference_registers_1.2.rst.
#
# Run from the repository root, one corner a session, as make clock-report-routed times the layout:
#   CLOCK_CORNER=fast CLOCK_DB=build/pnr/final.odb CLOCK_SPEF=build/pnr/final_fast.spef \
#   LATENCY_CLOCK=clk_link LATENCY_MODES="func capture" LATENCY_OUT=build/refcheck/fast.tsv \
#   tools/pnr.sh -exit runs/reference_registers_1.2/latencies.tcl
# The registers and latencies are those of scripts/report_clocks.tcl (reference registers): flops
# of the clock's rising edge and lockup latches, SRAMs and clock gates left out; each midway between
# early and late arrival. Lines of the TSV:
#   register MODE PIN KIND RISE FALL X Y LEAF
#     KIND flop or latch; RISE the rising-edge latency, FALL the falling-edge latency less half the
#     period (latches only, else -); X Y the instance's origin in um; LEAF the instance driving the
#     clock pin's net
#   cell MODE NAME MASTER X Y INPUT_NET OUTPUT_NET RISE_OUT FALL_OUT
#     each buffer, clock gate or selector on the clock paths, with the rising-edge latency (rising
#     transition) and the falling-edge latency (falling transition, less half the period) at its output
# LATENCY_SIZES, a list of instance and library cell pairs, gives tree cells another size before the
# measurement, as a what-if: the wires and their parasitics stay those of the SPEF, only the cells'
# pins and drive change; nothing is written back.
# Exits 1 when the clock has no register or a register's clock path cannot be walked.
source flow/settings.tcl
source flow/util.tcl

foreach name {CLOCK_CORNER CLOCK_DB CLOCK_SPEF LATENCY_CLOCK LATENCY_MODES LATENCY_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "CLOCK_CORNER $corner: slow, typ or fast"
}
set clock $::env(LATENCY_CLOCK)
set modes $::env(LATENCY_MODES)
set sizes {}
if {[info exists ::env(LATENCY_SIZES)]} {
    set sizes $::env(LATENCY_SIZES)
}

# Views and modes as in scripts/report_clocks.tcl
set_thread_count $threads
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $rc_script
set ::clock_tree_built 1
read_spef -name routed $::env(CLOCK_SPEF)
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    define_scene $mode -mode $mode -liberty [dict get $corner_libs $corner] -spef routed
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# What-if sizes. The tree cells are dont_touch from stage 9; the mark is lifted in this session only.
foreach {name master} $sizes {
    set inst [get_cells $name]
    unset_dont_touch $inst
    if {![replace_cell $inst $master]} {
        error "$name: not replaced by $master"
    }
    puts "what-if: $name now $master"
}

# Latency of an edge of the clock at a pin, midway between early and late arrival, less the edge's
# time; empty if it does not arrive. mark ^ takes the rising edge as a rising transition, mark v the
# falling edge as a falling transition (a lockup latch's GATE_N, active low), as the report does.
proc latency {scene clock pin mark} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 $pin
    }
    set head "($clock $mark) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    set rest [string range $text [expr {$at + [string length $head]}] end]
    if {$mark eq "^"} {
        if {[scan $rest %f:%f early late] != 2} {
            return {}
        }
        set edge 0.0
    } else {
        # The falling edge's line carries the rise first, then the fall: "r E:L f E:L"
        if {[scan $rest {%*[-0-9.:] f %f:%f} early late] != 2} {
            return {}
        }
        set edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    }
    return [expr {($early + $late) / 2 - $edge}]
}

# The instance that drives a net, or ""
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Instances from the leaf driver of a register's clock pin up through buffers and register groups'
# clock gates to the first other cell (the selector) or a port
proc clock_path {inst_name pin_name} {
    set block [ord::get_db_block]
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set path {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        lappend path $driver
        set master [[$driver getMaster] getName]
        if {[string match {sg13g2_buf_*} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$master eq $::group_clock_gate} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $path
}

proc input_net_name {inst} {
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match {sg13g2_buf_*} $master]} {
        set input [$inst findITerm A]
    } elseif {$master eq $::group_clock_gate} {
        set input [$inst findITerm CLK]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
        return -
    }
    return [[$input getNet] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set block [ord::get_db_block]
set out [open $::env(LATENCY_OUT) w]
puts $out "# Generated by runs/reference_registers_1.2/latencies.tcl, CLOCK_CORNER=$corner, clock $clock, database $::env(CLOCK_DB), parasitics $::env(CLOCK_SPEF), what-if sizes: [expr {[llength $sizes] ? $sizes : {none}}]"
set failures 0
foreach mode $modes {
    set_mode $mode
    set cells [dict create]
    set registers {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[[[$block findInst $name] getMaster] isBlock]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set rise [latency $mode $clock $pin ^]
        if {$rise eq ""} {
            continue
        }
        lappend registers [list $pin flop $rise -]
    }
    foreach pin [all_registers -clock_pins -level_sensitive] {
        set fall [latency $mode $clock $pin v]
        if {$fall eq ""} {
            continue
        }
        set rise [latency $mode $clock $pin ^]
        if {$rise eq ""} {
            puts "$mode [get_full_name $pin]: falling edge arrives, rising edge does not"
            incr failures
            continue
        }
        lappend registers [list $pin latch $rise $fall]
    }
    if {![llength $registers]} {
        puts "$mode $clock: no register measured"
        incr failures
        continue
    }
    foreach entry $registers {
        lassign $entry pin kind rise fall
        set inst_name [get_full_name [$pin instance]]
        set inst [$block findInst $inst_name]
        lassign [$inst getLocation] x y
        set path [clock_path $inst_name [get_name [$pin liberty_port]]]
        if {![llength $path]} {
            puts "$mode [get_full_name $pin]: no driver of its clock net"
            incr failures
            continue
        }
        foreach cell $path {
            dict set cells [$cell getName] $cell
        }
        puts $out [format "register\t%s\t%s\t%s\t%.6f\t%s\t%.3f\t%.3f\t%s" $mode [get_full_name $pin] $kind $rise \
            [expr {$fall eq "-" ? "-" : [format %.6f $fall]}] [to_um $x] [to_um $y] [[lindex $path 0] getName]]
    }
    dict for {name cell} $cells {
        lassign [$cell getLocation] x y
        set output [output_iterm $cell]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            puts "$mode $name: no output net"
            incr failures
            continue
        }
        set pin [get_pins "$name/[[$output getMTerm] getName]"]
        set rise [latency $mode $clock $pin ^]
        set fall [latency $mode $clock $pin v]
        puts $out [format "cell\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $mode $name [[$cell getMaster] getName] \
            [to_um $x] [to_um $y] [input_net_name $cell] [[$output getNet] getName] \
            [expr {$rise eq "" ? "-" : [format %.6f $rise]}] [expr {$fall eq "" ? "-" : [format %.6f $fall]}]]
    }
}
close $out
if {$failures} {
    exit 1
}
