# Stage 5_1: spare-cell islands, before any other cell is placed
#
# Each island of flow/spare_islands.txt gets the mix of flow/spare_mix.txt: the logic part, and in a
# register island the register part too. The cells stand in two rows from the island's lower-left
# corner, fixed (FIRM) and dont_touch, so that placement, repair and the tree builder leave them.
# Inputs are tied to the island's own tie-low cells in turn, at most spare_tie_fanout pins a tie; outputs
# stay open. A register island's flops take their clock from the island's own sg13g2_slgcp_1, whose
# CLK is a load of the clk_core selector's net (as the register groups' gates are) and whose GATE and
# SCE are tied low: the tree builder balances it as a gate, and a revision that drives GATE needs no
# new clock branch. No spare flop joins a scan chain (stage 7 leaves names spare_* out).
#
# Names: island spare_iNN; cells spare_iNN_<cell without sg13g2_>_<k>, k counted from 0 within the
# island for each cell; tie-low nets spare_iNN_lo_<k>, the tie-high net spare_iNN_hi, the gated clock
# spare_iNN_gclk.
source flow/settings.tcl
source flow/util.tcl

open_stage 5_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Mix: kind -> list of {cell count}
proc read_mix {path} {
    set mix [dict create logic {} register {}]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line kind family cell count
        if {![dict exists $mix $kind] || ![string is integer -strict $count]} {
            error "spare mix: unreadable line '$line'"
        }
        dict lappend mix $kind [list $cell $count]
    }
    close $handle
    return $mix
}

proc read_islands {path} {
    set islands {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            error "spare islands: unreadable line '$line'"
        }
        lappend islands $line
    }
    close $handle
    if {[llength $islands] == 0} {
        error "spare islands: no island in $path"
    }
    return $islands
}

set mix [read_mix $spare_mix_file]
set islands [read_islands $spare_islands_file]

# The clock net of the register groups' gates: the clk_core selector's output, which every gate of
# the netlist shares
set gate_clock_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_clock_gate} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [$net getName] ni $gate_clock_nets} {
            lappend gate_clock_nets [$net getName]
        }
    }
}
if {[llength $gate_clock_nets] != 1} {
    error "register groups' gates hang on [llength $gate_clock_nets] clock nets ($gate_clock_nets), one expected"
}
set core_clock_net [$block findNet [lindex $gate_clock_nets 0]]

# Rows by their y, for the orientation of each island row
array set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set row_orient($ry) [$row getOrient]
}

# Two rows: widest cell first, into the row that is shorter so far
proc share_rows {cells} {
    set widths {}
    foreach cell $cells {
        lappend widths [list $cell [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]]
    }
    set rows [list {} {}]
    set used [list 0 0]
    foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $widths]] {
        set row [expr {[lindex $used 0] <= [lindex $used 1] ? 0 : 1}]
        lset rows $row [concat [lindex $rows $row] [list [lindex $entry 0]]]
        lset used $row [expr {[lindex $used $row] + [lindex $entry 1]}]
    }
    return $rows
}

# Input pins of a cell, by the master's signal inputs
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

set created 0
set area 0.0
set gates 0
set flops 0
set report_lines {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach island $islands {
    lassign $island name kind x_um y_um region
    set kinds [expr {$kind eq "register" ? {logic register} : {logic}}]
    if {$kind ni {logic register}} {
        error "island $name: kind $kind"
    }
    set group "NULL"
    if {$region ne "-"} {
        set group [$block findGroup $region]
        if {$group eq "NULL"} {
            error "island $name: no group $region"
        }
    }
    # Instances of the island, in mix order
    set cells {}
    array unset index
    foreach part $kinds {
        foreach entry [dict get $mix $part] {
            lassign $entry cell count
            set stem [string range $cell 7 end]
            for {set i 0} {$i < $count} {incr i} {
                if {![info exists index($stem)]} {
                    set index($stem) 0
                }
                set inst_name "${name}_${stem}_$index($stem)"
                incr index($stem)
                lappend cells [list $inst_name $cell]
            }
        }
    }
    # Place them in two rows from the island's corner
    set x0 [to_dbu $x_um]
    set y0 [to_dbu $y_um]
    set rows [share_rows $cells]
    set insts [dict create]
    for {set r 0} {$r < 2} {incr r} {
        set y [expr {$y0 + $r * $row_height}]
        if {![info exists row_orient($y)]} {
            error "island $name: no row at y [to_um $y]"
        }
        set x $x0
        foreach cell [lindex $rows $r] {
            lassign $cell inst_name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "island $name: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            if {$inst eq "NULL"} {
                error "island $name: instance $inst_name exists"
            }
            $inst setOrient $row_orient($y)
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            dict set insts $inst_name $inst
            set x [expr {$x + [$master getWidth]}]
            set area [expr {$area + [master_area $master]}]
            incr created
        }
    }
    # Ties: tie-low cells in name order, each to at most spare_tie_fanout input pins; the tie-high
    # cell drives its own net with no load
    set ties {}
    set pins {}
    set gate ""
    set island_flops {}
    foreach inst_name [lsort -dictionary [dict keys $insts]] {
        set inst [dict get $insts $inst_name]
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $spare_tielo_cell} {
            lappend ties $inst
        } elseif {$master_name eq $spare_tiehi_cell} {
            set net [odb::dbNet_create $block "${name}_hi"]
            [$inst findITerm $spare_tiehi_pin] connect $net
            $net setDoNotTouch 1
        } else {
            if {$master_name eq $group_clock_gate} {
                set gate $inst
            } elseif {$master_name eq $spare_flop_cell} {
                lappend island_flops $inst
            }
            foreach iterm [input_pins $inst] {
                set pin [[$iterm getMTerm] getName]
                if {$master_name eq $group_clock_gate && $pin eq "CLK"} {
                    continue
                }
                if {$master_name eq $spare_flop_cell && $pin eq "CLK"} {
                    continue
                }
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] > $spare_tie_fanout * [llength $ties]} {
        error "island $name: [llength $pins] inputs for [llength $ties] ties of $spare_tie_fanout"
    }
    # Pins go to the ties in turn, so that a cell's inputs share a tie net as little as the ties
    # allow: an a22oi with all four inputs on one tie net took a ring in its own pins that the
    # router kept through five rounds (spare_i49_lo_0, first layout with the release 2.0 RTL)
    set tie_nets {}
    set k 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "${name}_lo_$k"]
        [$tie findITerm $spare_tielo_pin] connect $net
        lappend tie_nets $net
        incr k
    }
    set k 0
    foreach iterm $pins {
        $iterm connect [lindex $tie_nets [expr {$k % [llength $tie_nets]}]]
        incr k
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    # Island clock
    if {$kind eq "register"} {
        if {$gate eq "" || [llength $island_flops] == 0} {
            error "island $name: register island without gate or flops"
        }
        [$gate findITerm CLK] connect $core_clock_net
        set gclk [odb::dbNet_create $block "${name}_gclk"]
        [$gate findITerm GCLK] connect $gclk
        foreach flop $island_flops {
            [$flop findITerm CLK] connect $gclk
        }
        $gclk setDoNotTouch 1
        incr gates
        incr flops [llength $island_flops]
    }
    # dont_touch once connected: the database refuses connections to dont_touch cells
    dict for {inst_name inst} $insts {
        $inst setDoNotTouch 1
    }
    lappend report_lines [format "%-10s %-8s %9.2f %7.2f %-9s %3d cells" $name $kind $x_um $y_um $region \
        [dict size $insts]]
}
connect_supplies

set report [open $report_dir/5_1_spares.txt w]
puts $report "spare islands: [llength $islands], $created cells, [format %.1f $area] um2; $gates island gates on\
    [$core_clock_net getName], $flops spare flops"
puts $report [join $report_lines \n]
close $report
puts "spare islands: [llength $islands], $created cells, [format %.1f $area] um2, $gates gates, $flops flops"

# Legality of the fixed cells (the other cells are not placed yet, so check_placement cannot serve):
# each island cell lies within one row, and no two fixed cells (island cells, SRAMs) overlap
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        set box [$inst getBBox]
        lappend fixed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set faults 0
foreach entry $fixed {
    lassign $entry inst_name x0 y0 x1 y1
    if {![string match "${spare_prefix}*" $inst_name]} {
        continue
    }
    set in_row 0
    foreach row $row_boxes {
        if {[lindex $row 0] <= $x0 && $x1 <= [lindex $row 2] && [lindex $row 1] == $y0 && [lindex $row 3] == $y1} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        puts "spare cell $inst_name lies in no row"
        incr faults
    }
}
set fixed [lsort -integer -index 1 $fixed]
set count [llength $fixed]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $fixed $i] a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $fixed $j] b bx0 by0 bx1 by1
        if {$bx0 >= $ax1} {
            break
        }
        if {$by0 < $ay1 && $ay0 < $by1} {
            puts "fixed cells $a and $b overlap"
            incr faults
        }
    }
}
if {$faults} {
    error "$faults faults among the fixed cells"
}

save_stage 5_1_spares
