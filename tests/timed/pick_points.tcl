# Monitor points of the timed controller bench, from the routed layout. Run from the repository root:
#   TIMED_DEF=build/pnr/final.def TIMED_POINTS=build/timed/points.txt tools/pnr.sh -exit tests/timed/pick_points.tcl
# For each clock selector (u_occ_core, u_occ_link, u_tclk_apb) it follows the tree from the mux
# cell's X pin through buffers to the sinks, and picks the westmost and the eastmost flop by the
# x of its cell's centre. Writes one line a point:
#   point NAME DOMAIN INSTANCE PIN MASTER X_UM Y_UM
# one line a tree: 'tree DOMAIN sinks N flops N srams N latches N other N buffers N', and one line a
# sink: 'sink DOMAIN INSTANCE PIN MASTER'.
# Exits 1 if a selector is missing or its tree has no flop.
source flow/settings.tcl
source flow/util.tcl

foreach name {TIMED_DEF TIMED_POINTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
if {![file exists $::env(TIMED_DEF)]} {
    puts "ERROR: no DEF $::env(TIMED_DEF)"
    exit 1
}

# Layout
set_thread_count 2
read_kit_lefs
read_def $::env(TIMED_DEF)
set block [ord::get_db_block]

# Selector cell of each domain (the specification, section 11.1)
set selectors {
    clk_core u_occ_core.u_mux.u_cell
    clk_link u_occ_link.u_mux.u_cell
    clk_apb  u_tclk_apb.u_mux.u_cell
}

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sinks of a clock net, through buffers and inverters of the tree
proc tree_sinks {net} {
    set sinks {}
    set buffers 0
    set work [list $net]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend work [$out getNet]
                    }
                }
                continue
            }
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}

set lines {}
set sink_lines {}
set failed 0
foreach {domain selector} $selectors {
    set inst [$block findInst $selector]
    if {$inst eq "NULL"} {
        puts "ERROR: no instance $selector"
        set failed 1
        continue
    }
    set x_pin [$inst findITerm X]
    lassign [centre_um $inst] x y
    lappend lines [format "point %s_mux %s %s X %s %.2f %.2f" $domain $domain $selector \
        [[$inst getMaster] getName] $x $y]
    lassign [tree_sinks [$x_pin getNet]] sinks buffers

    # Westmost and eastmost flop
    set counts [dict create flops 0 srams 0 latches 0 other 0]
    set west ""
    set east ""
    foreach iterm $sinks {
        set sink [$iterm getInst]
        set master [$sink getMaster]
        lappend sink_lines [format "sink %s %s %s %s" $domain [$sink getName] [[$iterm getMTerm] getName] \
            [$master getName]]
        if {[$master isBlock]} {
            dict incr counts srams
            continue
        }
        if {[string match sg13g2_dllrq_* [$master getName]]} {
            dict incr counts latches
            continue
        }
        if {![is_flop $sink] || [[$iterm getMTerm] getName] ne "CLK"} {
            dict incr counts other
            continue
        }
        dict incr counts flops
        set sx [lindex [centre_um $sink] 0]
        if {$west eq "" || $sx < $west_x} {
            set west $sink
            set west_x $sx
        }
        if {$east eq "" || $sx > $east_x} {
            set east $sink
            set east_x $sx
        }
    }
    lappend lines [format "tree %s sinks %d flops %d srams %d latches %d other %d buffers %d" $domain \
        [llength $sinks] [dict get $counts flops] [dict get $counts srams] [dict get $counts latches] \
        [dict get $counts other] $buffers]
    if {$west eq ""} {
        puts "ERROR: the $domain tree from $selector reaches no flop"
        set failed 1
        continue
    }
    foreach {side sink} [list west $west east $east] {
        lassign [centre_um $sink] x y
        lappend lines [format "point %s_%s %s %s CLK %s %.2f %.2f" $domain $side $domain [$sink getName] \
            [[$sink getMaster] getName] $x $y]
    }
}
if {$failed} {
    exit 1
}

file mkdir [file dirname $::env(TIMED_POINTS)]
set channel [open $::env(TIMED_POINTS) w]
puts $channel "# Monitor points of tests/timed/occ_timed_tb.sv, written by tests/timed/pick_points.tcl from $::env(TIMED_DEF)"
foreach line [concat $lines $sink_lines] {
    puts $channel $line
}
close $channel
foreach line $lines {
    puts $line
}
