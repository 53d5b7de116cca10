# Check of the spare-cell islands in a placed or routed database. Fails (exit 1) when:
# - an island of flow/spare_islands.txt lacks a cell of its mix (flow/spare_mix.txt), a cell has
#   another master, or an instance named spare_* belongs to no island of the tables;
# - a spare cell is not FIRM, not dont_touch, or not at the place and orientation that stage 5_1
#   gives it from the tables (no cell moved);
# - an input pin is open, or on a net named spare_* other than its own island's tie nets (a pin on a
#   design net marks a used spare, which is reported, not failed);
# - a tie net of an island is not driven by that island's tie cell, or an island's net (ties, gated
#   clock) is not dont_touch;
# - an island gate's CLK carries no clock in func mode, or another clock than clk_core, or its GCLK is
#   not on the island's gated clock net; a spare flop's CLK is not on that net;
# - the reach, the largest distance from a standard cell to the nearest island centre, is over
#   spare_reach_limit for the registers of clk_core or for all standard cells. As in
#   tools/spare_islands.py, a cell's point is its origin (lower-left corner) and an island's centre
#   is its table corner plus half the size of the whole mix in two rows. Standard cells are all cells
#   but fill, decap, antenna diodes, tap cells, the SRAMs and the spares themselves; the registers of
#   clk_core are those of all_registers -clock clk_core among them.
# It reports the used spares with their nets, both reach figures with the cell that sets each, the
# reach of the clk_core registers to the nearest register island (no limit: tools/spare_islands.py
# aims at 400 um), and the spare area against the standard-cell area.
# Inputs, from the environment:
#   CHECK_DB        database (default build/pnr/final.odb)
#   SPARES_REPORT   report (default build/pnr/reports/check_spares.txt)
# Run from the repository root.
source flow/settings.tcl
source flow/util.tcl
source scripts/spare_util.tcl

# The islands were chosen for 145 um on release 1.1's layout (tools/spare_islands.py)
set spare_reach_limit 150.0

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

set database $result_dir/final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
}
set report_file $report_dir/check_spares.txt
if {[info exists ::env(SPARES_REPORT)] && $::env(SPARES_REPORT) ne ""} {
    set report_file $::env(SPARES_REPORT)
}
if {![file exists $database]} {
    puts "check_spares: $database does not exist"
    puts "check_spares: fail"
    exit 1
}
puts "check_spares: database $database"
set_thread_count $threads
read_kit_libs
read_db $database
read_sdc $place_sdc
set block [ord::get_db_block]

if {[catch {
    set mix [read_spare_mix $spare_mix_file]
    set islands [read_spare_islands $spare_islands_file]
    lassign [spare_island_size $mix] island_width island_height
} message]} {
    puts "check_spares: $message"
    puts "check_spares: fail"
    exit 1
}

# Row orientation by row y, for the expected orientation of each island row
array set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set row_orient($ry) [$row getOrient]
}
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

# Expected cells, places and kinds
set lines {}
set expected [dict create]
set island_centres {}
set register_centres {}
foreach island $islands {
    lassign $island name kind x_um y_um region
    set rows [spare_island_rows [spare_island_cells $mix $name $kind]]
    set y [to_dbu $y_um]
    for {set r 0} {$r < 2} {incr r} {
        set x [to_dbu $x_um]
        if {![info exists row_orient($y)]} {
            fail "island $name: no row at y [to_um $y] um"
            set row_orient($y) "none"
        }
        foreach cell [lindex $rows $r] {
            lassign $cell inst_name master_name
            dict set expected $inst_name [list $name $master_name $x $y $row_orient($y)]
            set x [expr {$x + [[[ord::get_db] findMaster $master_name] getWidth]}]
        }
        set y [expr {$y + $row_height_dbu}]
    }
    # Island centre as tools/spare_islands.py takes it: the table corner plus half the island size
    set cx [expr {$x_um + $island_width / 2.0}]
    set cy [expr {$y_um + $island_height / 2.0}]
    lappend island_centres [list $name $cx $cy]
    if {$kind eq "register"} {
        lappend register_centres [list $name $cx $cy]
    }
}

# Presence, master, status and place
set missing {}
set moved 0
foreach inst_name [dict keys $expected] {
    lassign [dict get $expected $inst_name] island master_name x y orient
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend missing $inst_name
        continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        fail "$inst_name is a [[$inst getMaster] getName], not a $master_name"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$inst_name is [$inst getPlacementStatus], not FIRM"
    }
    if {![$inst isDoNotTouch]} {
        fail "$inst_name is not dont_touch"
    }
    lassign [$inst getLocation] ax ay
    if {$ax != $x || $ay != $y || [$inst getOrient] ne $orient} {
        fail [format "%s stands at %.2f %.2f %s, its table place is %.2f %.2f %s" $inst_name \
            [to_um $ax] [to_um $ay] [$inst getOrient] [to_um $x] [to_um $y] $orient]
        incr moved
    }
}
if {[llength $missing]} {
    fail "[llength $missing] spare cells of [dict size $expected] are missing, such as [lrange [lsort -dictionary $missing] 0 4]"
}

# Spare instances of the database
set spares {}
set spare_area 0.0
set stray {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare_name $name]} {
        continue
    }
    lappend spares $inst
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    if {![dict exists $expected $name]} {
        lappend stray $name
    }
}
if {[llength $stray]} {
    fail "[llength $stray] instances named ${spare_prefix}* belong to no island of the tables, such as [lrange $stray 0 4]"
}

# Connections
set used {}
set gate_count 0
set flop_count 0
foreach inst $spares {
    set name [$inst getName]
    if {![dict exists $expected $name]} {
        continue
    }
    set island [lindex [dict get $expected $name] 0]
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "$name/$pin is open"
                continue
            }
            set net_name [$net getName]
            if {$pin eq "CLK" && $master_name eq $group_clock_gate} {
                # Island gate: on a clock net of clk_core
                set clocks [clock_domain $inst CLK]
                if {$clocks ne "clk_core"} {
                    fail "$name/CLK is on $net_name, which carries '$clocks' in func mode, not clk_core"
                }
                continue
            }
            if {$pin eq "CLK" && $master_name eq $spare_flop_cell} {
                set gclk ${island}_gclk
                if {$net_name ne $gclk} {
                    fail "$name/CLK is on $net_name, not on $gclk"
                }
                continue
            }
            if {![is_spare_name $net_name]} {
                # A design net: the spare is used, and listed below with its nets
                continue
            }
            # A revision may tie an input of a used spare high, on the island's tie-high net
            if {$net_name eq "${island}_hi" && [spare_is_used $inst]} {
                continue
            }
            if {![string match "${island}_lo_*" $net_name]} {
                fail "$name/$pin is on $net_name, not on a tie net of $island"
                continue
            }
        }
    }
    # Tie nets: driven by a tie-low of the island; the tie-high drives its own net
    if {$master_name eq $spare_tielo_cell || $master_name eq $spare_tiehi_cell} {
        set pin [expr {$master_name eq $spare_tielo_cell ? $spare_tielo_pin : $spare_tiehi_pin}]
        set net [[$inst findITerm $pin] getNet]
        set pattern [expr {$master_name eq $spare_tielo_cell ? "${island}_lo_*" : "${island}_hi"}]
        if {$net eq "NULL" || ![string match $pattern [$net getName]]} {
            fail "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $pattern"
        }
    }
    if {$master_name eq $group_clock_gate} {
        incr gate_count
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || [$net getName] ne "${island}_gclk"} {
            fail "$name/GCLK is not on ${island}_gclk"
        }
    }
    if {$master_name eq $spare_flop_cell} {
        incr flop_count
    }
    if {[spare_is_used $inst]} {
        lappend used [list $name [spare_pin_nets $inst]]
    }
}
# Every tie net of an island hangs on a tie cell of that island; the islands' nets are dont_touch
foreach net [$block getNets] {
    set net_name [$net getName]
    if {[regexp "^${spare_prefix}i\\d+_(lo_\\d+|hi|gclk)$" $net_name] && ![$net isDoNotTouch]} {
        fail "net $net_name is not dont_touch"
    }
    if {![regexp "^(${spare_prefix}i\\d+)_lo_\\d+$" $net_name -> island]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    if {[llength $drivers] != 1 || ![string match "${island}_tielo_*" [lindex $drivers 0]]} {
        fail "tie net $net_name is driven by '$drivers', not by one tie-low of $island"
    }
}

# Reach: standard cells and the registers of clk_core, to the nearest island centre
proc is_standard_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} {
        return 0
    }
    set master_name [$master getName]
    foreach pattern {*fill* *decap* *antenna* *tap*} {
        if {[string match $pattern $master_name]} {
            return 0
        }
    }
    return [expr {![is_spare_name [$inst getName]]}]
}

# Nearest centre of a list of {name x y} to a point: {distance name}
proc nearest {centres x y} {
    set best -1
    set best_name ""
    foreach centre $centres {
        lassign $centre name cx cy
        set d [expr {hypot($cx - $x, $cy - $y)}]
        if {$best < 0 || $d < $best} {
            set best $d
            set best_name $name
        }
    }
    return [list $best $best_name]
}

# A cell's point is its origin, the lower-left corner of its box, as tools/spare_islands.py takes it
proc cell_point {inst} {
    set box [$inst getBBox]
    return [list [to_um [$box xMin]] [to_um [$box yMin]]]
}

set core_registers [dict create]
foreach cell [all_registers -clock clk_core -cells] {
    # By the database's name, which keeps the escapes of bus indices
    dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set standard_area 0.0
set standard_count 0
set reach_all {0.0 - -}
set reach_core {0.0 - -}
set reach_register {0.0 - -}
set core_count 0
set over_all 0
set over_core 0
set over_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $inst]} {
        if {[is_spare_name [$inst getName]]} {
            set standard_area [expr {$standard_area + [master_area $master]}]
        }
        continue
    }
    set standard_area [expr {$standard_area + [master_area $master]}]
    incr standard_count
    lassign [cell_point $inst] x y
    lassign [nearest $island_centres $x $y] d island
    if {$d > [lindex $reach_all 0]} {
        set reach_all [list $d [$inst getName] $island]
    }
    if {$d > $spare_reach_limit} {
        incr over_all
        lappend over_cells [format "%s (%s) at %.2f %.2f: %.1f um to %s" [$inst getName] [$master getName] $x $y $d $island]
    }
    if {[dict exists $core_registers [$inst getName]]} {
        incr core_count
        if {$d > $spare_reach_limit} {
            incr over_core
        }
        if {$d > [lindex $reach_core 0]} {
            set reach_core [list $d [$inst getName] $island]
        }
        lassign [nearest $register_centres $x $y] d island
        if {$d > [lindex $reach_register 0]} {
            set reach_register [list $d [$inst getName] $island]
        }
    }
}
if {$standard_count == 0 || $core_count == 0} {
    fail "$standard_count standard cells, $core_count registers of clk_core: no reach can be measured"
}
foreach {label figure} [list "all standard cells" $reach_all "registers of clk_core" $reach_core] {
    if {[lindex $figure 0] > $spare_reach_limit} {
        fail [format "reach of %s %.1f um (%s to %s), over %.0f um" $label {*}$figure $spare_reach_limit]
    }
}

# Report
lappend lines "Spare-cell islands of $database, checked by scripts/check_spares.tcl"
lappend lines [format "islands: %d in %s (%d with island gate and flops); island %.2f x %.2f um" \
    [llength $islands] $spare_islands_file [llength $register_centres] $island_width $island_height]
lappend lines [format "spare cells: %d expected, %d present, %d missing, %d off their table place; %d island gates, %d spare flops" \
    [dict size $expected] [llength $spares] [llength $missing] $moved $gate_count $flop_count]
lappend lines [format "reach, all standard cells (%d): %.1f um, %s to %s (limit %.0f um; %d cells over)" \
    $standard_count {*}$reach_all $spare_reach_limit $over_all]
foreach entry [lrange $over_cells 0 19] {
    lappend lines "  over the limit: $entry"
}
lappend lines [format "reach, registers of clk_core (%d): %.1f um, %s to %s (limit %.0f um; %d registers over)" \
    $core_count {*}$reach_core $spare_reach_limit $over_core]
lappend lines [format "reach, registers of clk_core to a register island: %.1f um, %s to %s (no limit)" {*}$reach_register]
lappend lines [format "area: spares %.1f um2 of %.1f um2 of standard cells with the spares, %.2f%%" $spare_area \
    $standard_area [expr {$standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0}]]
lappend lines "used spares: [llength $used]"
foreach entry $used {
    lassign $entry name pins
    lappend lines "  $name: $pins"
}
foreach failure $failures {
    lappend lines "FAIL: $failure"
}
lappend lines "check_spares: [expr {[llength $failures] ? "fail, [llength $failures] failures" : "pass"}]"
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    if {![string match "FAIL:*" $line]} {
        puts $line
    }
}
puts "check_spares: report $report_file"
if {[llength $failures]} {
    exit 1
}
