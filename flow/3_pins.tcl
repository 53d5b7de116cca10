# Stage 3: pins by port name on their edges (the specification, sections 1 and 14)
source flow/settings.tcl
source flow/util.tcl

open_stage 2_macros
set block [ord::get_db_block]
set die_width [to_um [[$block getDieArea] dx]]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

# North: channel c's 32 frame pins within the c-th sixteenth of the width
for {set channel 0} {$channel < 16} {incr channel} {
    set names {}
    for {set bit [expr {16 * $channel}]} {$bit < 16 * $channel + 16} {incr bit} {
        lappend names "smp_o_data\[$bit\]" "smp_i_data\[$bit\]"
    }
    set x0 [expr {$die_width * $channel / 16.0 + 2.0}]
    set x1 [expr {$die_width * ($channel + 1) / 16.0 - 2.0}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" $x0 $x1]
}
set_io_pin_constraint -pin_names {smp_o_valid smp_i_valid} -region top:*

# South: the link between u_qin and u_qout
set qin [[macro_named u_qin] getBBox]
set qout [[macro_named u_qout] getBBox]
set link_x0 [expr {[to_um [$qin xMax]] + 2.0}]
set link_x1 [expr {[to_um [$qout xMin]] - 2.0}]
set_io_pin_constraint -pin_names [ports_matching lnk_*] -region [format "bottom:%.2f-%.2f" $link_x0 $link_x1]

# West: APB, clocks, reset and test
set west {}
foreach pattern {apb_* clk_* rst_n tst_*} {
    set west [concat $west [ports_matching $pattern]]
}
set_io_pin_constraint -pin_names $west -region left:*

# Every port has its edge
set constrained [llength [concat [ports_matching smp_*] [ports_matching lnk_*] $west]]
if {$constrained != [llength [$block getBTerms]]} {
    error "$constrained of [llength [$block getBTerms]] ports have an edge"
}

# The pins stand where release 1.0 put them, so that the block drops into the chip's floorplan
# unchanged: each signal pin takes its layer and rectangle from release 1.0's pin table. Without a
# table the pin placer chooses the places within the edges above, as it did for release 1.0.
if {[info exists frozen_pin_table]} {
    set channel [open $frozen_pin_table r]
    set placed 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach line [split [read $channel] "\n"] {
        if {![string match "PIN *" $line]} {
            continue
        }
        if {[llength $line] != 9} {
            error "$frozen_pin_table: unparsed line: $line"
        }
        lassign $line keyword name direction use layer_name x1 y1 x2 y2
        if {$use ne "SIGNAL"} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$frozen_pin_table: no port $name"
        }
        if {[llength [$bterm getBPins]]} {
            error "$frozen_pin_table: port $name has two rectangles"
        }
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$frozen_pin_table: no layer $layer_name"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $channel
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
            if {![llength [$bterm getBPins]]} {
                error "port [$bterm getName] has no pin in $frozen_pin_table"
            }
        }
    }
    puts "pins: $placed of $signal_ports signal ports placed from $frozen_pin_table"
} else {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -corner_avoidance $pin_corner_avoidance -min_distance 1 -min_distance_in_tracks
}

save_stage 3_pins
