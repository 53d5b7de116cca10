# Stage 1: die, core, rows and tracks of the fixed outline, with the area arithmetic of the netlist
source flow/settings.tcl
source flow/util.tcl

set_thread_count $threads
read_kit_lefs
read_kit_libs
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# One tie cell per load, so that no tie net spans the die and placement repairs no tie tree
repair_tie_fanout $tielo_cell/L_LO
repair_tie_fanout $tiehi_cell/L_HI

# SRAM pins tied to one level share tie cells: up to macro_tie_fanout neighbouring pins of one
# macro edge within macro_tie_span um. The SRAMs hold about 2,000 tied pins (test inputs, byte
# masks, the unused port's data): one tie cell each took 14,682 um2 on layout run M4.
set merged_ties 0
set kept_ties {}
set tie_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tie_macros $inst
    }
}
foreach macro $tie_macros {
    foreach tie_master [list $tielo_cell $tiehi_cell] {
        # Tied pins of this macro: edge, position along it, pin, tie cell
        set tied {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    set tie [$other getInst]
                }
            }
            if {[[$tie getMaster] getName] ne $tie_master} {
                continue
            }
            set box [[$iterm getMTerm] getBBox]
            set master [$macro getMaster]
            if {[$box yMin] == 0 || [$box yMax] == [$master getHeight]} {
                set edge [expr {[$box yMin] == 0 ? "south" : "north"}]
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set edge [expr {[$box xMin] == 0 ? "west" : "east"}]
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend tied [list $edge $position $iterm $tie]
        }
        # Groups in order along each edge. A pin joins the first open group of its edge that has
        # room, spans at most macro_tie_span and whose last pin lies macro_tie_gap or more away:
        # the router closed rings between neighbouring pins of one net, 0.51 um apart. The first
        # pin's tie cell serves the group.
        foreach edge {south north west east} {
            set groups {}
            foreach entry [lsort -index 1 -integer $tied] {
                lassign $entry pin_edge position iterm tie
                if {$pin_edge ne $edge} {
                    continue
                }
                set joined 0
                for {set index 0} {$index < [llength $groups]} {incr index} {
                    lassign [lindex $groups $index] first last size net
                    if {$size < $macro_tie_fanout && [to_um [expr {$position - $first}]] <= $macro_tie_span
                            && [to_um [expr {$position - $last}]] >= $macro_tie_gap} {
                        set own_net [$iterm getNet]
                        $iterm disconnect
                        $iterm connect $net
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $own_net
                        lset groups $index [list $first $position [expr {$size + 1}] $net]
                        incr merged_ties
                        set joined 1
                        break
                    }
                }
                if {!$joined} {
                    lappend groups [list $position $position 1 [$iterm getNet]]
                    lappend kept_ties $tie
                }
            }
        }
    }
}
# Design repair would give each pin its own tie cell again (RSZ-9912)
foreach tie $kept_ties {
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "macro tie cells merged into a neighbour's: $merged_ties"

# Areas of the netlist
array set twin_of $scan_twins
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set swap_count 0
set swap_delta 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[info exists twin_of($name)] && ![scan_excluded [$inst getName]]} {
        set twin [$db findMaster $twin_of($name)]
        set swap_delta [expr {$swap_delta + [master_area $twin] - $area}]
        incr swap_count
    }
}

# Cells that scan stitching adds: the enable tree, lockups with their ties, the output buffers
set tree_buffers 0
set level $swap_count
while {$level > 1} {
    set level [expr {int(ceil(double($level) / $scan_fanout))}]
    incr tree_buffers $level
}
set buffer_area [master_area [$db findMaster $scan_enable_buffer]]
set lockup_area [master_area [$db findMaster $lockup_cell]]
set tie_area [master_area [$db findMaster $tiehi_cell]]
set out_area [master_area [$db findMaster $scan_out_buffer]]
set lockup_count [expr {2 * $scan_chain_count}]
set scan_added [expr {$tree_buffers * $buffer_area + $lockup_count * ($lockup_area + $tie_area) \
    + $scan_chain_count * $out_area}]

set placed_area [expr {$cell_area + $swap_delta + $scan_added}]
set needed [expr {$placed_area + $macro_area}]
set core_target [expr {$needed / $target_utilization}]

# Die height H from (aspect * H - 2 mx) (H - 2 my) = core area, mx and my the core margins
set a $die_aspect
set mx $core_margin_x
set my $core_margin_y
set qa $a
set qb [expr {-2.0 * ($mx + $a * $my)}]
set qc [expr {4.0 * $mx * $my - $core_target}]
set height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

# Rows and sites that the netlist's area gives, for the report
set sized_rows [expr {int(round(($height - 2.0 * $my) / $row_height))}]
set sized_die_height [expr {$sized_rows * $row_height + 2.0 * $my}]
set sized_sites [expr {int(round(($a * $sized_die_height - 2.0 * $mx) / $site_width))}]

# Rows and sites of the fixed outline
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $my}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $mx}]
set core_area [expr {$core_width * $core_height}]

# Arithmetic
file mkdir $report_dir
set report [open $report_dir/1_floorplan.txt w]
set lines {}
lappend lines "netlist                       $netlist"
lappend lines [format "standard cells with ties       %12.1f um2 (%d instances)" $cell_area [expr {[llength [$block getInsts]] - $macro_count}]]
lappend lines [format "scan swap, %5d flops         %+12.1f um2" $swap_count $swap_delta]
lappend lines [format "scan enable tree, %4d buffers %+12.1f um2" $tree_buffers [expr {$tree_buffers * $buffer_area}]]
lappend lines [format "lockups and ties, %4d         %+12.1f um2" $lockup_count [expr {$lockup_count * ($lockup_area + $tie_area)}]]
lappend lines [format "scan output buffers, %2d        %+12.1f um2" $scan_chain_count [expr {$scan_chain_count * $out_area}]]
lappend lines [format "standard cells after scan      %12.1f um2" $placed_area]
lappend lines [format "macros, %2d                     %12.1f um2" $macro_count $macro_area]
lappend lines [format "cells + macros                 %12.1f um2" $needed]
lappend lines [format "core at %.0f%% utilization        %12.1f um2 = %.1f / %.2f" \
    [expr {100.0 * $target_utilization}] $core_target $needed $target_utilization]
lappend lines [format "die height from (%.0f H - %.2f)(H - %.2f) = core: H = %.2f um" $a [expr {2 * $mx}] [expr {2 * $my}] $height]
lappend lines [format "sized from the netlist: %d rows and %d sites" $sized_rows $sized_sites]
lappend lines [format "fixed outline: rows %d x %.2f um = core height %.2f um, die height %.2f um" $rows $row_height $core_height $die_height]
lappend lines [format "sites %d x %.2f um = core width %.2f um, die width %.2f um" $sites $site_width $core_width $die_width]
lappend lines [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
lappend lines [format "core %.2f x %.2f um = %.1f um2, utilization %.2f%%" $core_width $core_height $core_area \
    [expr {100.0 * $needed / $core_area}]]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

# Die, core and rows
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]] \
    -site $site

# Tracks
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage 1_floorplan
