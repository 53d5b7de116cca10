# Procedures on the spare-cell islands, shared by the spare check, the hand-off list, the scan check
# and the census. Stage 5_1 builds the islands from the same two tables; these procedures read them
# the same way and name the cells the same way. Sourced after flow/settings.tcl.

# Island of a spare instance name (spare_iNN), or "" for a name outside the islands' pattern
proc spare_island_of {name} {
    if {[regexp "^(${::spare_prefix}i\\d+)_" $name -> island]} {
        return $island
    }
    return ""
}

proc is_spare_name {name} {
    return [string match "${::spare_prefix}*" $name]
}

# Mix: kind -> list of {cell count}; an unreadable line is an error
proc read_spare_mix {path} {
    if {![file exists $path]} {
        error "spare mix $path does not exist"
    }
    set mix [dict create logic {} register {}]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line kind family cell count
        if {![dict exists $mix $kind] || ![string is integer -strict $count] || ![string match sg13g2_* $cell]} {
            close $handle
            error "spare mix: unreadable line '$line'"
        }
        dict lappend mix $kind [list $cell $count]
    }
    close $handle
    return $mix
}

# Islands: list of {name kind x_um y_um region}; an unreadable line is an error
proc read_spare_islands {path} {
    if {![file exists $path]} {
        error "spare islands $path does not exist"
    }
    set islands {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name kind x_um y_um region
        if {[llength $line] != 5 || $kind ni {logic register} || ![string is double -strict $x_um]
                || ![string is double -strict $y_um] || ![regexp "^${::spare_prefix}i\\d+$" $name]} {
            close $handle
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

# Cells of an island as stage 5_1 names them: list of {instance master}, in mix order
proc spare_island_cells {mix island kind} {
    set parts [expr {$kind eq "register" ? {logic register} : {logic}}]
    set cells {}
    array set index {}
    foreach part $parts {
        foreach entry [dict get $mix $part] {
            lassign $entry cell count
            set stem [string range $cell 7 end]
            for {set i 0} {$i < $count} {incr i} {
                if {![info exists index($stem)]} {
                    set index($stem) 0
                }
                lappend cells [list "${island}_${stem}_$index($stem)" $cell]
                incr index($stem)
            }
        }
    }
    return $cells
}

# The two rows of an island as stage 5_1 fills them: widest cell first (names in order among equal
# widths), into the row that is shorter so far. Returns {row0 row1}, each a list of {instance master}.
proc spare_island_rows {cells} {
    set widths {}
    foreach cell $cells {
        set master [[ord::get_db] findMaster [lindex $cell 1]]
        if {$master eq "NULL"} {
            error "no master [lindex $cell 1]"
        }
        lappend widths [list $cell [$master getWidth]]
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

# Island size in um, {width height}, as tools/spare_islands.py takes it for every island: the whole
# mix (logic and register part) in two rows, the wider row's width
proc spare_island_size {mix} {
    set used [list 0 0]
    set r 0
    foreach row [spare_island_rows [spare_island_cells $mix size register]] {
        foreach cell $row {
            lset used $r [expr {[lindex $used $r] + [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]}]
        }
        incr r
    }
    return [list [to_um [tcl::mathfunc::max {*}$used]] [expr {2 * $::row_height}]]
}

# Loads of a net other than the given instance's own pins and antenna diodes: list of iterms and
# bterms (output ports)
proc spare_net_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match {sg13g2_antenna*} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Whether a spare cell is used: an output of a logic cell or flop drives a load, or an input pin is on
# a net not named spare_*. Tie cells count as used when their net reaches a load outside the island.
proc spare_is_used {inst} {
    set island [spare_island_of [$inst getName]]
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net ne "NULL" && ![is_spare_name [$net getName]]} {
                # The island gate's clock pin is on the design's clock net by construction
                if {!($master_name eq $::group_clock_gate && [[$iterm getMTerm] getName] eq "CLK")} {
                    return 1
                }
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [spare_net_loads $net] {
                set is_port [string match {*_p_odb__dbBTerm} $load]
                # The island gate's loads are its island's flops' clock pins
                if {$master_name eq $::group_clock_gate && !$is_port
                        && [[[$load getInst] getMaster] getName] eq $::spare_flop_cell
                        && [[$load getMTerm] getName] eq "CLK"
                        && [spare_island_of [[$load getInst] getName]] eq $island} {
                    continue
                }
                if {$master_name ni [list $::spare_tielo_cell $::spare_tiehi_cell]} {
                    return 1
                }
                # A tie's loads within its own island are the island's tied inputs
                if {$is_port ||
                        [spare_island_of [[$load getInst] getName]] ne $island} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Signal pins of an instance with their nets, as "pin=net" ("pin=-" for an open pin)
proc spare_pin_nets {inst} {
    set parts {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        lappend parts "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    return [join $parts " "]
}

# Spare reach (scripts/check_spares.tcl: every standard cell within spare_reach_limit um of an island
# centre, 150 um). A standard cell farther than pull_reach from the nearest centre moves toward it by
# the difference; the caller places it legally (stage 8 before its last legalization, stage 12 in its
# first round, which also routes its nets again). Layout run K had one, a clock
# buffer of the tree builder 159.5 um from its island. Legal placement can put a pulled cell back by
# some um: with pull_reach at 140 um, three cells of u_regs near spare_i64 came out at up to 154.9 um
# (layout of commit 2276b71), hence 130 um.
set pull_reach 130.0
# At placement (stage 8) only the cells over place_pull_select go, to place_pull_target: the placement
# of commit 23c3d4d had 332 cells over 130 um and 45 over 145 um, and pulling all 332 of them
# crowded the drain area to 12 tracks of global-route overflow
set place_pull_select 145.0
set place_pull_target 135.0
# After stage 12's legal placement, cells still over pull_check_reach are pulled again, up to
# pull_passes times, each pass 10 um nearer than the last
set pull_check_reach 145.0
set pull_passes 3

# Standard cells farther than reach from the nearest island centre: {instance distance centre} each
proc far_cells {reach} {
    set mix [read_spare_mix $::spare_mix_file]
    lassign [spare_island_size $mix] width height
    set centres {}
    foreach island [read_spare_islands $::spare_islands_file] {
        lassign $island name kind x_um y_um region
        lappend centres [list $name [expr {$x_um + $width / 2.0}] [expr {$y_um + $height / 2.0}]]
    }
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
            continue
        }
        set skip 0
        foreach pattern {*fill* *decap* *antenna* *tap*} {
            if {[string match $pattern [$master getName]]} {
                set skip 1
            }
        }
        if {$skip || [is_spare_name [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [to_um [$box xMin]]
        set y [to_um [$box yMin]]
        set best -1
        foreach centre $centres {
            lassign $centre name cx cy
            set d [expr {hypot($cx - $x, $cy - $y)}]
            if {$best < 0 || $d < $best} {
                set best $d
                set nearest $centre
            }
        }
        if {$best > $reach} {
            lappend far [list $inst $best $nearest]
        }
    }
    return $far
}

# Moves the cells over select_reach to target_reach from their nearest island centre; returns
# {moved_instances report_lines}
proc pull_far_cells {select_reach target_reach} {
    set moved {}
    set lines {}
    foreach entry [far_cells $select_reach] {
        lassign $entry inst d centre
        lassign $centre name cx cy
        lassign [$inst getLocation] x y
        set share [expr {($d - $target_reach) / $d}]
        set nx [expr {round($x + $share * ([to_dbu $cx] - $x))}]
        set ny [expr {round($y + $share * ([to_dbu $cy] - $y))}]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst setLocation $nx $ny
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch $held
        lappend moved $inst
        lappend lines [format "  %s (%s) %.1f um from %s: moved %.1f um toward it" [$inst getName] \
            [[$inst getMaster] getName] $d $name [expr {$d - $target_reach}]]
    }
    return [list $moved $lines]
}
