# Floorplan check of the placed design against the targets of the settings and of the specification,
# section 14; exit 1 on any miss. Database: $CHECK_DB, else build/pnr/8_detail_place.odb.
# Run from the repository root.
source flow/settings.tcl
source flow/util.tcl

set database $result_dir/8_detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check_floorplan: database $database"
set_thread_count $threads
read_kit_libs
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures {}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok:   $message"
    } else {
        lappend ::failures $message
        puts "FAIL: $message"
    }
}

# Die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - $die_aspect) <= 0.005 * $die_aspect} \
    [format "die %.2f x %.2f um, aspect %.4f (target %.1f)" [to_um [$die dx]] [to_um [$die dy]] $aspect $die_aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# The outline is fixed so that the routed design stands at the target (make utilization checks it
# there); at placement the design lies below it by what the clock tree, hold repair and the ECO add,
# up to the stated growth (2.5 points on the layout of commit 513b691)
check {$utilization >= $target_utilization - $utilization_growth && $utilization <= $target_utilization + 0.01} \
    [format "utilization %.2f%% = (cells %.0f + macros %.0f) / core %.0f um2, allowed %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area \
        [expr {100 * ($target_utilization - $utilization_growth)}] [expr {100 * ($target_utilization + 0.01)}]]

# Macros: planned orientation, inside the core, on the manufacturing grid, fixed, apart
set planned {u_acc0 R0 u_acc1 R0 u_acc2 R0 u_acc3 R0 u_qin MX u_qout MX u_ker0 MX u_ker1 MX u_ker2 MX u_ker3 R0}
check {[llength $macros] == 10} "[llength $macros] macros (10 planned)"
set grid [expr {round([$tech getManufacturingGrid])}]
foreach {prefix orient} $planned {
    if {[catch {macro_named $prefix} inst]} {
        check 0 "$prefix: $inst"
        continue
    }
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orient} "$prefix orientation [$inst getOrient] (planned $orient)"
    check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
        && [$box yMax] <= [$core yMax]} "$prefix inside the core"
    lassign [$inst getOrigin] x y
    check {$x % $grid == 0 && $y % $grid == 0} "$prefix origin ($x, $y) on the $grid-unit manufacturing grid"
    check {[$inst getPlacementStatus] in {LOCKED FIRM}} "$prefix fixed ([$inst getPlacementStatus])"
    set box_of($prefix) $box
}
set names [array names box_of]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        set a $box_of([lindex $names $i])
        set b $box_of([lindex $names $j])
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        if {!$apart} {
            check 0 "[lindex $names $i] overlaps [lindex $names $j]"
        }
    }
}

# Rows of the plan: lower row on the south core edge, u_acc3 at the east edge, u_ker3 over u_ker2,
# the accumulator row above the kernels, west zone free
if {[array size box_of] == 10} {
    foreach prefix {u_qin u_qout u_ker0 u_ker1 u_ker2} {
        check {[$box_of($prefix) yMin] == [$core yMin]} "$prefix on the south core edge"
    }
    check {[$core xMax] - [$box_of(u_acc3) xMax] < [to_dbu 1.0]} "u_acc3 at the east edge"
    check {[$box_of(u_ker3) yMin] > [$box_of(u_ker2) yMax] && [$box_of(u_ker3) xMin] == [$box_of(u_ker2) xMin]} \
        "u_ker3 above u_ker2, face to face"
    foreach prefix {u_acc0 u_acc1 u_acc2 u_acc3} {
        check {[$box_of($prefix) yMin] > [$box_of(u_ker3) yMax]} "$prefix in the upper row"
    }
    set west_edge [expr {[$core xMin] + [to_dbu $west_zone]}]
    foreach prefix $names {
        if {[$box_of($prefix) xMin] < $west_edge - 1} {
            check 0 "$prefix reaches into the west zone"
        }
    }
}

# North band: each slice's region under its sixteenth of the north edge; the north group (the crossing
# detector, the frame valid register and the logic that draws on the slices) in the band, between the
# slices and the accumulator row; channels between the accumulators as the settings size them, at
# least 30 um, soft-blocked
set die_width_um [to_um [$die dx]]
set slice_regions 0
foreach group [$block getGroups] {
    set name [$group getName]
    set boxes [[$group getRegion] getBoundaries]
    if {[regexp {^slice_(\d+)$} $name -> channel]} {
        set x0 [to_dbu [expr {$die_width_um * $channel / 16.0}]]
        set x1 [to_dbu [expr {$die_width_um * ($channel + 1) / 16.0}]]
        foreach box $boxes {
            if {[$box xMin] < $x0 - 1 || [$box xMax] > $x1 + 1 || [$box yMax] != [$core yMax]} {
                check 0 "region of $name not under sixteenth $channel at the north core edge"
            }
        }
        incr slice_regions
    }
}
check {$slice_regions == 16} "$slice_regions slice regions (16 planned)"
set north [$block findGroup north]
check {$north ne "NULL"} "north group present"
if {$north ne "NULL" && [array size box_of] == 10} {
    set row_top [$box_of(u_acc0) yMax]
    foreach box [[$north getRegion] getBoundaries] {
        check {[$box yMin] > $row_top} [format "north region from y %.2f above the accumulator row (top %.2f)" \
            [to_um [$box yMin]] [to_um $row_top]]
    }
    set detector 0
    set outside {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_xdet[./]} [$inst getName]]} {
            incr detector
            if {[$inst getGroup] ne $north} {
                lappend outside [$inst getName]
            }
        }
    }
    check {$detector > 0 && ![llength $outside]} "$detector cells of u_xdet, [llength $outside] outside the north group"
    set valid [$block findBTerm smp_o_valid]
    lassign [driver_through_buffers [$valid getNet]] kind driver
    check {$kind eq "inst" && [$driver getGroup] ne "NULL" && [in_north_band [[$driver getGroup] getName]]} \
        "smp_o_valid driven from the north band"
    foreach {left right} {u_acc0 u_acc1 u_acc1 u_acc2 u_acc2 u_acc3} planned $accumulator_channels {
        set gap [to_um [expr {[$box_of($right) xMin] - [$box_of($left) xMax]}]]
        set blocked 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] >= [$box_of($left) xMax] && [$box xMax] <= [$box_of($right) xMin] \
                && [$box yMin] < [$box_of($left) yMax] && [$box yMax] > [$box_of($left) yMin]} {
                set blocked 1
            }
        }
        check {$gap >= 30.0 && $gap >= $planned && $gap < $planned + $site_width && $blocked} \
            [format "channel %s to %s %.2f um (planned %.2f, at least 30), soft blockage %s" \
            $left $right $gap $planned [expr {$blocked ? "present" : "missing"}]]
    }
}

# Pins: edge and layer by name
set die_width [$die dx]
proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

set pin_misses {}
set layer_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [pin_box $bterm]
    if {![llength $boxes]} {
        lappend pin_misses "$name unplaced"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend layer_misses "$name on $layer"
    }
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge ""
    if {[$box yMax] == [$die yMax]} {
        set edge top
    } elseif {[$box yMin] == [$die yMin]} {
        set edge bottom
    } elseif {[$box xMin] == [$die xMin]} {
        set edge left
    } elseif {[$box xMax] == [$die xMax]} {
        set edge right
    }
    if {[regexp {^smp_[io]_data\[(\d+)\]$} $name -> bit]} {
        set channel [expr {$bit / 16}]
        set x0 [expr {$die_width * $channel / 16}]
        set x1 [expr {$die_width * ($channel + 1) / 16}]
        if {$edge ne "top" || $cx < $x0 || $cx > $x1} {
            lappend pin_misses "$name at x [to_um $cx] on $edge, not in sixteenth $channel of the north edge"
        }
    } elseif {[string match smp_* $name]} {
        if {$edge ne "top"} {
            lappend pin_misses "$name on $edge, not north"
        }
    } elseif {[string match lnk_* $name]} {
        if {$edge ne "bottom" || ([array size box_of] == 10 && ($cx < [$box_of(u_qin) xMax] || $cx > [$box_of(u_qout) xMin]))} {
            lappend pin_misses "$name at x [to_um $cx] on $edge, not south between u_qin and u_qout"
        }
    } elseif {[regexp {^(apb_|clk_|rst_n|tst_)} $name]} {
        if {$edge ne "left"} {
            lappend pin_misses "$name on $edge, not west"
        }
    } else {
        lappend pin_misses "$name has no planned edge"
    }
}
check {![llength $pin_misses]} "signal pins on their edges ([llength $pin_misses] misses: [lrange $pin_misses 0 4])"
check {![llength $layer_misses]} "signal pins on Metal2 to Metal5 ([llength $layer_misses] misses: [lrange $layer_misses 0 4])"

# Supply pins on TopMetal1 only, nothing of the grid on TopMetal2
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend supply_layers [[$sbox getTechLayer] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach box [pin_box $bterm] {
            check {[[$box getTechLayer] getName] eq "TopMetal1"} "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
            break
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
check {"TopMetal2" ni $supply_layers} "grid layers $supply_layers, none on TopMetal2"

# Routing layers in the settings: signals within Metal1 to Metal5
lassign $signal_layers low high
check {$low eq "Metal1" && $high eq "Metal5"} "signal layers $low to $high in the settings (Metal1 to Metal5)"
lassign [split $route_layers -] route_low route_high
set route_low_level [[$tech findLayer $route_low] getRoutingLevel]
set route_high_level [[$tech findLayer $route_high] getRoutingLevel]
check {$route_low_level >= [[$tech findLayer Metal1] getRoutingLevel] && \
    $route_high_level <= [[$tech findLayer Metal5] getRoutingLevel]} "router layers $route_layers within Metal1 to Metal5"

# Eight chains: each tst_si reaches one scan data pin, each tst_so is driven by logic, not a tie
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set si [$block findBTerm "tst_si\[$chain\]"]
    set so [$block findBTerm "tst_so\[$chain\]"]
    if {$si eq "NULL" || $so eq "NULL" || [$si getNet] eq "NULL" || [$so getNet] eq "NULL"} {
        continue
    }
    set scan_loads [llength [loads_through_buffers [$si getNet] SCD]]
    lassign [driver_through_buffers [$so getNet]] kind driver
    set tied [expr {$kind ne "inst" || [[$driver getMaster] getName] in [list $tielo_cell $tiehi_cell]}]
    if {$scan_loads == 1 && !$tied} {
        incr chains
    }
}
check {$chains == 8 && $scan_chain_count == 8} "$chains stitched chains ($scan_chain_count in the settings, 8 planned)"

puts "database $database"
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
