# Stage 2: macros in two rows facing the logic band, channels, halos and the slices' north band
source flow/settings.tcl
source flow/util.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Core and macro sizes
set core [$block getCoreArea]
set cx0 [to_um [$core xMin]]
set cy0 [to_um [$core yMin]]
set cx1 [to_um [$core xMax]]
set cy1 [to_um [$core yMax]]
set die_width [to_um [[$block getDieArea] dx]]
set master_1p [$db findMaster $sram_1p]
set master_2p [$db findMaster $sram_2p]
set w1 [to_um [$master_1p getWidth]]
set h1 [to_um [$master_1p getHeight]]
set w2 [to_um [$master_2p getWidth]]
set h2 [to_um [$master_2p getHeight]]

# Positions snap to sites in x and to rows in y, both on the manufacturing grid
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Group members: the slices' registers keep their RTL names, their logic does not; a cell whose every
# load belongs to one group joins it, so that a group's logic stays beside its registers. The west
# zone's group takes the clock controllers, the APB slave, the reset synchronizers and their logic;
# the north group the logic that serves all slices (the crossing detector).
array set owner {}
set work {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set channel [slice_of $name]
    if {$channel >= 0} {
        set owner($name) slice_$channel
        lappend work $inst
        continue
    }
    foreach {group prefixes} [list west $west_modules north $north_modules] {
        foreach prefix $prefixes {
            if {[regexp "^${prefix}\[./\]" $name]} {
                set owner($name) $group
                lappend work $inst
            }
        }
    }
}
absorb_by_loads owner $work

# The north group also takes the registers of the north edge's outputs that no slice holds (the
# frame valid) and the logic that draws on the slices (the threshold readback multiplexer)
set port_registers {}
foreach inst [north_port_drivers $north_ports] {
    if {![info exists owner([$inst getName])]} {
        set owner([$inst getName]) north
        lappend port_registers $inst
    }
}
absorb_by_loads owner $port_registers
set band_logic [absorb_by_drivers owner]

# The lower levels of the multiplexers over the slices (threshold readback, the crossing detector's
# pick) join the slice in the middle of the channels they draw on, when those lie within
# local_channels of each other: the tree then gathers its inputs next to their slices, and only its
# upper levels run along the band
array set span_of {}
proc channel_span {inst} {
    global owner span_of
    set name [$inst getName]
    if {[info exists span_of($name)]} {
        return $span_of($name)
    }
    set span_of($name) {}
    set channels {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            set driver_name [$driver getName]
            if {![info exists owner($driver_name)]} {
                continue
            }
            if {[string match slice_* $owner($driver_name)]} {
                lappend channels [string range $owner($driver_name) 6 end]
            } elseif {$owner($driver_name) eq "north" && ![is_flop $driver]} {
                set channels [concat $channels [channel_span $driver]]
            }
        }
    }
    set span_of($name) [lsort -integer -unique $channels]
    return $span_of($name)
}

set local_logic 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    # Registers and their clock gates stay in the north group: a gate whose enable draws on four
    # slices (u_xdet's group selection, release 2.0) would otherwise stand in a slice's region,
    # away from its registers
    if {![info exists owner($name)] || $owner($name) ne "north" || [is_flop $inst] || \
        [[$inst getMaster] getName] eq $group_clock_gate} {
        continue
    }
    set channels [channel_span $inst]
    if {[llength $channels] < 2} {
        continue
    }
    set low [lindex $channels 0]
    set high [lindex $channels end]
    if {$high - $low < $local_channels} {
        set middle_owner slice_[expr {($low + $high) / 2}]
        set moved($name) $middle_owner
        incr local_logic
    }
}
foreach name [array names moved] {
    set owner($name) $moved($name)
}

# North band: the channel slices' cells in its upper part, the north group's in its lower part, each
# counted as scan flops at the band's density
array set twin_of $scan_twins
set slice_area 0.0
set slice_count 0
set slice_logic 0
set north_area 0.0
set north_count 0
set west_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists owner($name)]} {
        continue
    }
    set master [$inst getMaster]
    if {[info exists twin_of([$master getName])]} {
        set master [$db findMaster $twin_of([$master getName])]
    }
    switch -glob -- $owner($name) {
        west {
            set west_area [expr {$west_area + [master_area $master]}]
        }
        north {
            set north_area [expr {$north_area + [master_area $master]}]
            incr north_count
        }
        default {
            set slice_area [expr {$slice_area + [master_area $master]}]
            incr slice_count
            if {[slice_of $name] < 0} {
                incr slice_logic
            }
        }
    }
}
if {$north_count == 0} {
    error "no cell of $north_modules found for the north band"
}
set slice_height [expr {$slice_area / (($cx1 - $cx0) * $slice_band_density)}]
if {$slice_height < $slice_band_min} {
    set slice_height $slice_band_min
}
set slice_y0 [snap_down [expr {$cy1 - $slice_height}] $row_height]
set north_height [expr {$north_area / (($cx1 - $cx0) * $slice_band_density) + $north_turn_height}]
set band_y0 [snap_down [expr {$slice_y0 - $north_height}] $row_height]

# The floorplan stays that of release 1.0, so that macros, supply straps and pins do not move: the
# bands start at its heights, which must hold at least what the cells need at the band's density
if {[info exists frozen_slice_y0]} {
    if {$slice_y0 < $frozen_slice_y0 - 1e-6 || $band_y0 < $frozen_band_y0 - 1e-6} {
        error [format "the cells need the slices from y %.2f and the north band from y %.2f, below the\
            frozen %.2f and %.2f" $slice_y0 $band_y0 $frozen_slice_y0 $frozen_band_y0]
    }
    set band_note [format "bands at the frozen floorplan: slices from y %.2f (the cells need %.2f), north band\
        from y %.2f (the cells need %.2f)" $frozen_slice_y0 $slice_y0 $frozen_band_y0 $band_y0]
    set slice_y0 $frozen_slice_y0
    set band_y0 $frozen_band_y0
}
set band_height [expr {$cy1 - $band_y0}]

# Plan: RTL instance, x, y, orientation
# Lower row on the south core edge, mirrored so that the pins face north
set y_low $cy0
set x_qin [snap_up [expr {$cx0 + $west_zone}] $site_width]
set x_qout [snap_up [expr {$x_qin + $w2 + $link_gap}] $site_width]
set x_ker2 [snap_down [expr {$cx1 - $w1}] $site_width]
set x_ker1 [snap_down [expr {$x_ker2 - $macro_channel - $w1}] $site_width]
set x_ker0 [snap_down [expr {$x_ker1 - $macro_channel - $w1}] $site_width]
# u_ker3 above u_ker2, pins facing south towards u_ker2's
set y_ker3 [snap_up [expr {$cy0 + $h1 + $kernel_gap}] $row_height]
# Upper row under the north band, pins facing south, u_acc3 at the east edge
set y_acc [snap_down [expr {$band_y0 - $macro_halo - $h2}] $row_height]
set x_acc3 [snap_down [expr {$cx1 - $w2}] $site_width]
lassign $accumulator_channels channel1 channel2 channel3
set x_acc2 [snap_down [expr {$x_acc3 - $channel3 - $w2}] $site_width]
set x_acc1 [snap_down [expr {$x_acc2 - $channel2 - $w2}] $site_width]
set x_acc0 [snap_down [expr {$x_acc1 - $channel1 - $w2}] $site_width]

set plan [list \
    u_qin  $x_qin  $y_low MX \
    u_qout $x_qout $y_low MX \
    u_ker0 $x_ker0 $y_low MX \
    u_ker1 $x_ker1 $y_low MX \
    u_ker2 $x_ker2 $y_low MX \
    u_ker3 $x_ker2 $y_ker3 R0 \
    u_acc0 $x_acc0 $y_acc R0 \
    u_acc1 $x_acc1 $y_acc R0 \
    u_acc2 $x_acc2 $y_acc R0 \
    u_acc3 $x_acc3 $y_acc R0]

# Every macro of the netlist is planned
set planned {}
foreach {prefix x y orient} $plan {
    lappend planned [[macro_named $prefix] getName]
}
foreach inst [concat [macros_of $sram_1p] [macros_of $sram_2p]] {
    if {[$inst getName] ni $planned} {
        error "macro [$inst getName] is not in the plan"
    }
}

# Fit
set misses {}
if {$x_acc0 < $cx0 + $west_zone} {
    lappend misses [format "accumulator row needs %.2f um from the west zone, core gives %.2f" \
        [expr {$x_acc3 + $w2 - $x_acc0}] [expr {$cx1 - $cx0 - $west_zone}]]
}
if {$x_ker0 < $x_qout + $w2 + $macro_channel} {
    lappend misses "lower row overlaps: u_ker0 at $x_ker0, u_qout ends at [expr {$x_qout + $w2}]"
}
if {$y_acc < $y_ker3 + $h1 + $macro_row_gap} {
    lappend misses "u_acc3 at y $y_acc lies within $macro_row_gap um of u_ker3's top [expr {$y_ker3 + $h1}]"
}
if {[llength $misses]} {
    foreach miss $misses {
        puts "ERROR: $miss"
    }
    error "the macro plan does not fit the core"
}

# Placement
set report [open $report_dir/2_macros.txt w]
# Row widths: the plan's, and the alternative with u_acc3 in the lower row and u_ker0 and u_ker1
# stacked face to face like u_ker2 and u_ker3
set acc_row [expr {4 * $w2 + $channel1 + $channel2 + $channel3}]
set low_row [expr {2 * $w2 + 3 * $w1 + $link_gap + 3 * $macro_channel}]
set alternative_low [expr {3 * $w2 + 2 * $w1 + $link_gap + 3 * $macro_channel}]
puts $report [format "accumulator row %.2f um + west zone %.2f = %.2f um of a %.2f um core: %s" $acc_row $west_zone \
    [expr {$acc_row + $west_zone}] [expr {$cx1 - $cx0}] [expr {$acc_row + $west_zone <= $cx1 - $cx0 ? "fits" : "does not fit"}]]
puts $report [format "lower row %.2f um + west zone; with u_acc3 moved down and u_ker0, u_ker1 stacked it would be %.2f um" \
    $low_row $alternative_low]
puts $report [format "core %.2f %.2f %.2f %.2f um; north band %.2f um high from y %.2f" $cx0 $cy0 $cx1 $cy1 $band_height $band_y0]
if {[info exists band_note]} {
    puts $report $band_note
}
puts $report [format "  slices from y %.2f: %d cells, %d of them logic joined by their loads, %.1f um2 after scan" \
    $slice_y0 $slice_count $slice_logic $slice_area]
puts $report [format "  north group (%s) from y %.2f: %d cells, %.1f um2 after scan" $north_modules $band_y0 \
    $north_count $north_area]
puts $report [format "  of them %d north-edge output registers (%s), %d cells of logic that draws on the slices" \
    [llength $port_registers] [join [lmap inst $port_registers {$inst getName}] " "] [llength $band_logic]]
puts $report [format "  %d cells of multiplexers over at most %d neighbouring channels moved to their middle slice" \
    $local_logic $local_channels]
foreach {prefix x y orient} $plan {
    set inst [macro_named $prefix]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set line [format "%-6s %-24s %-4s %9.3f %8.3f %9.3f %8.3f" $prefix [$inst getName] [$inst getOrient] \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    puts $line
    puts $report $line
}
close $report

# Halos: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels between neighbouring macros of a row: soft blockages keep global placement out
proc channel_blockage {left right} {
    set a [[macro_named $left] getBBox]
    set b [[macro_named $right] getBBox]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    create_blockage -region [list [to_um [$a xMax]] [to_um $y0] [to_um [$b xMin]] [to_um $y1]] -soft
}

foreach {left right} {u_qin u_qout u_ker0 u_ker1 u_ker1 u_ker2 u_acc0 u_acc1 u_acc1 u_acc2 u_acc2 u_acc3} {
    channel_blockage $left $right
}

# Regions with their groups: the detailed placer keeps every other cell out of them
proc make_group {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set member [$inst getName]
        if {[info exists ::owner($member)] && $::owner($member) eq $name} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "group $name has no cells"
    }
    return $members
}

# North band: one region per channel slice, under its sixteenth of the north edge, and below them
# the north group across the core's width
for {set channel 0} {$channel < 16} {incr channel} {
    set x0 [expr {max($cx0, $die_width * $channel / 16.0)}]
    set x1 [expr {min($cx1, $die_width * ($channel + 1) / 16.0)}]
    make_group slice_$channel $x0 $slice_y0 $x1 $cy1
}
make_group north $cx0 $band_y0 $cx1 $slice_y0

# West zone, below the band
set west_x1 [snap_down [expr {$cx0 + $west_zone}] $site_width]
set west_members [make_group west $cx0 $cy0 $west_x1 $band_y0]
set west_fill [expr {$west_area / (($west_x1 - $cx0) * ($band_y0 - $cy0))}]
set report [open $report_dir/2_macros.txt a]
puts $report [format "west zone %.2f x %.2f um: %d cells, %.1f um2 after scan, %.0f%% full" \
    [expr {$west_x1 - $cx0}] [expr {$band_y0 - $cy0}] $west_members $west_area [expr {100 * $west_fill}]]
close $report
if {$west_fill > $slice_band_density} {
    error [format "the west zone's cells fill %.0f%% of it" [expr {100 * $west_fill}]]
}

save_stage 2_macros
