# Stage 13_1: metal-only revision of the routed, filled layout
#
# A committed change list (revision_changes, set below) rewires spare cells and existing
# pins; only the nets whose pins change are routed again. The stage runs no placement, sizing, design
# or timing repair and no antenna-diode repair, and fails on any instance added, removed, resized,
# moved or turned. An antenna on a new wire is mended by routing that net again with its lowest layer
# raised one step at a time, to revision_top_antenna_layer at most.
#
# Change list, one edit a line ('#' starts a comment):
#   net NAME                     create the net NAME
#   disconnect INSTANCE PIN NET  take PIN of INSTANCE off NET
#   connect INSTANCE PIN NET     put PIN of INSTANCE on NET
# Names are those of release 1.2's routed netlist (stage 13_fill), without Verilog's escape. A
# disconnect names the pin's present net, or the stage fails.
source flow/settings.tcl
source flow/util.tcl
source tools/route_hooks.tcl

# The revision's own settings stay in this file: a change to flow/settings.tcl would rebuild the base
# layout's stages
set revision_changes flow/revision/c1_changes.txt

# Checks of the stage itself (tests/revision/run_checks.sh) give another change list, another output
# folder, and REVISION_FAULT, which makes one fault after the edits: 'move INSTANCE' moves the cell by
# one site, 'resize INSTANCE MASTER' gives it another master. A release build sets none of them.
if {[info exists ::env(REVISION_CHANGES)]} {
    set revision_changes $::env(REVISION_CHANGES)
}
set revision_out $result_dir
set revision_reports $report_dir
if {[info exists ::env(REVISION_OUT)]} {
    set revision_out $::env(REVISION_OUT)
    set revision_reports $::env(REVISION_OUT)
    file mkdir $revision_out
}
set revision_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set revision_top_antenna_layer Metal5

open_stage 13_fill
source $rc_script
set block [ord::get_db_block]

proc report_violations {file} {
    if {![file exists $file]} {
        error "detailed route wrote no violation report $file"
    }
    set count 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Every instance with master, place, orientation and status
proc instance_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $table
}

# The database keeps bus brackets of flattened names escaped; the change list writes them plain
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "revision: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "revision: no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "revision: no pin $pin on [$inst getName]"
    }
    return $iterm
}

# Read the change list
set edits {}
set channel [open $revision_changes r]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set text [string trim [lindex [split $line "#"] 0]]
    if {$text eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $text]
    set verb [lindex $fields 0]
    if {![dict exists {net 2 disconnect 4 connect 4} $verb] \
        || [llength $fields] != [dict get {net 2 disconnect 4 connect 4} $verb]} {
        error "revision: $revision_changes line $line_number unreadable: $line"
    }
    lappend edits [list $line_number {*}$fields]
}
close $channel
if {![llength $edits]} {
    error "revision: no edit in $revision_changes"
}

set before [instance_table]
set freed [dict create]

# Apply the edits. A dont_touch cell (a spare) leaves it for its own edit only.
set touched [dict create]
set new_nets 0
set pin_moves 0
foreach edit $edits {
    set fields [lassign $edit line_number verb]
    switch $verb {
        net {
            set name [lindex $fields 0]
            if {[$block findNet $name] ne "NULL"} {
                error "revision: line $line_number: net $name exists"
            }
            set net [odb::dbNet_create $block $name]
            dict set touched [$net getName] $net
            incr new_nets
        }
        disconnect {
            lassign $fields inst_name pin net_name
            set inst [find_inst $inst_name]
            set iterm [find_iterm $inst $pin]
            set named [find_net $net_name]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && ![string match spare_i* $inst_name]} {
                error "revision: line $line_number: $inst_name/$pin is an output of a cell that is no spare cell"
            }
            if {$net ne $named} {
                error "revision: line $line_number: $inst_name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $net_name"
            }
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch 1
            } else {
                $iterm disconnect
            }
            $inst setDoNotTouch $held
            dict set touched [$net getName] $net
            dict set freed "$inst_name/$pin" $iterm
            incr pin_moves
        }
        connect {
            lassign $fields inst_name pin net_name
            set inst [find_inst $inst_name]
            set iterm [find_iterm $inst $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "revision: line $line_number: $inst_name/$pin is still on [[$iterm getNet] getName]"
            }
            set net [find_net $net_name]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                $iterm connect $net
                $net setDoNotTouch 1
            } else {
                $iterm connect $net
            }
            $inst setDoNotTouch $held
            dict set touched [$net getName] $net
        }
    }
}

# No cell added, removed, resized, moved or turned by the edits
proc compare_instances {before after when} {
    set faults {}
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $after $name] ne $entry} {
            lappend faults "$name changed: $entry -> [dict get $after $name]"
        }
    }
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            lappend faults "$name added: $entry"
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "revision: $fault"
        }
        error "revision: [llength $faults] instances differ from the base layout $when"
    }
}
# The stage's own checks: a fault made on purpose comes before them
if {[info exists ::env(REVISION_FAULT)]} {
    set fault [regexp -all -inline {\S+} $::env(REVISION_FAULT)]
    set inst [find_inst [lindex $fault 1]]
    switch [lindex $fault 0] {
        move {
            set place [$inst getLocation]
            # one placement site of the kit's core rows, 0.48 um
            $inst setLocation [expr {[lindex $place 0] + round(0.48 * [dbu])}] [lindex $place 1]
        }
        resize {
            $inst swapMaster [[ord::get_db] findMaster [lindex $fault 2]]
        }
        default {
            error "REVISION_FAULT: unknown fault [lindex $fault 0]"
        }
    }
    puts "revision: fault made for the stage's check: $::env(REVISION_FAULT)"
}
compare_instances $before [instance_table] "after the edits"

# Every input pin that an edit took off a net is on a net again
dict for {name iterm} $freed {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
        error "revision: input pin $name is left free after the edits"
    }
}

# A touched net left with no driver, or with no load, is a fault of the change list. A spare tie
# net left with its tie cell alone keeps it, output open as on the other spare cells.
set open_ties 0
dict for {name net} $touched {
    set drivers 0
    set loads 0
    set driver_name ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
            set driver_name [[$iterm getInst] getName]
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers == 1 && $loads == 0 && [regexp {^spare_i\d+_tie(lo|hi)_\d+$} $driver_name]} {
        incr open_ties
    } elseif {$drivers != 1 || $loads == 0} {
        error "revision: net $name has $drivers drivers and $loads loads after the edits"
    }
}

# Routes of the touched nets only: their old wires go, global routing takes them incrementally, and
# the detailed router routes what has no wire
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set drc_report $revision_reports/13_1_revision_drc.rpt
set route_options [list -output_drc $drc_report -or_seed $route_seed \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1]

proc route_nets {nets} {
    global_route -start_incremental -allow_congestion
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    set_thread_count $::route_threads
    file delete -force $::drc_report
    detailed_route {*}$::route_options
    mend_routes
    set_thread_count $::threads
}
route_nets [dict values $touched]

# Antennas on the touched nets: such a net is routed again from one layer higher, up to the limit
set antenna_report $revision_reports/13_1_revision_antennas.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
set raised {}
set bottom_index [lsearch -exact $revision_layers $route_bottom_layer]
while {$antenna_violations > 0} {
    set nets {}
    foreach name [dict keys $touched] {
        if {[check_antennas -net $name] > 0} {
            lappend nets [dict get $touched $name]
        }
    }
    if {![llength $nets]} {
        error "revision: $antenna_violations antenna violations on nets the revision did not touch ($antenna_report)"
    }
    incr bottom_index
    set bottom [lindex $revision_layers $bottom_index]
    if {$bottom eq "" || $bottom_index > [lsearch -exact $revision_layers $revision_top_antenna_layer]} {
        error "revision: antennas on [llength $nets] new wires remain with their lowest layer at the limit"
    }
    foreach net $nets {
        lappend raised "[$net getName]:$bottom"
    }
    set route_options [list -output_drc $drc_report -or_seed $route_seed \
        -bottom_routing_layer $bottom -top_routing_layer $route_top_layer -verbose 1]
    set_routing_layers -signal $bottom-$route_top_layer -clock $bottom-$route_top_layer
    route_nets $nets
    set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
    set antenna_violations [check_antennas -report_file $antenna_report]
}

# Results: the router's checker afresh, wiring faults, the instances again
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
set markers [report_violations $drc_report]
set wiring_faults [wiring_fault_count]
compare_instances $before [instance_table] "after routing"

set report [open $revision_reports/13_1_revision.txt w]
puts $report "metal-only revision of $result_dir/13_fill.odb by $revision_changes, written as 13_1_revision.odb"
puts $report "edits: [llength $edits]; nets created: $new_nets; pins taken off a net: $pin_moves; spare tie nets left with their tie cell alone: $open_ties"
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "  $name"
}
puts $report "instances: [dict size $before], none added, removed, resized, moved or turned"
puts $report "antenna violations: $antenna_violations; nets raised: [expr {[llength $raised] ? [join $raised ", "] : "none"}]"
puts $report "router markers: $markers; wiring faults: $wiring_faults"
close $report

if {$markers > 0 || $wiring_faults > 0} {
    error "revision: $markers router markers, $wiring_faults wiring faults"
}

write_db $revision_out/13_1_revision.odb
