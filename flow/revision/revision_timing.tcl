# Setup slack at the ends of change C-1's paths on the placed database: slow corner, func mode,
# wires estimated from the placement, ideal clocks. The edits are applied to the database in memory
# only. Environment: REV_CHANGES, the change list (empty: no edit); REV_LAYOUT_PINS, the pins that the
# layout swapped (INSTANCE SYNTHESIZED_PIN LAYOUT_PIN); REV_REPORT, the report. Run from the root.
source flow/settings.tcl
source flow/util.tcl

open_stage 8_detail_place
set block [ord::get_db_block]

# The database keeps the escapes of names with brackets and dollar signs
proc db_name {name} {
    return [string map {[ \\[ ] \\] $ \\$} $name]
}
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}
proc find_iterm {inst_name pin} {
    set key "$inst_name $pin"
    if {[info exists ::layout_pin($key)]} {
        set pin $::layout_pin($key)
    }
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    return $iterm
}

array set layout_pin {}
if {[info exists ::env(REV_LAYOUT_PINS)] && $::env(REV_LAYOUT_PINS) ne ""} {
    set handle [open $::env(REV_LAYOUT_PINS)]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[llength $fields] == 0} {
            continue
        }
        if {[llength $fields] != 3} {
            error "$::env(REV_LAYOUT_PINS): unreadable line '$line'"
        }
        set key "[lindex $fields 0] [lindex $fields 1]"
        set layout_pin($key) [lindex $fields 2]
    }
    close $handle
}

# Edits; the islands' cells and nets are dont_touch in the database, which refuses them otherwise
set edits 0
if {[info exists ::env(REV_CHANGES)] && $::env(REV_CHANGES) ne ""} {
    set handle [open $::env(REV_CHANGES)]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[llength $fields] == 0} {
            continue
        }
        lassign $fields kind inst_name pin net_name
        switch $kind {
            net {
                odb::dbNet_create $block $inst_name
            }
            disconnect {
                set iterm [find_iterm $inst_name $pin]
                [$iterm getInst] setDoNotTouch 0
                set old [$iterm getNet]
                if {$old eq "NULL"} {
                    error "$inst_name/$pin is not connected"
                }
                $old setDoNotTouch 0
                $iterm disconnect
            }
            connect {
                set iterm [find_iterm $inst_name $pin]
                [$iterm getInst] setDoNotTouch 0
                set net [find_net $net_name]
                $net setDoNotTouch 0
                $iterm connect $net
            }
            default {
                error "unreadable edit '$line'"
            }
        }
        incr edits
    }
    close $handle
}
puts "edits applied: $edits"

source $rc_script
set_mode func
read_sdc flow/func.sdc
define_scene func -mode func -liberty $slow_libs
estimate_parasitics -placement

proc worst {pins} {
    set paths [find_timing_paths -scenes func -path_delay max -to $pins -sort_by_slack]
    if {![llength $paths]} {
        return [format "%-9s %s" none -]
    }
    set path [lindex $paths 0]
    return [format "%9.3f %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Ends: the counters' gates (with the layout's copies), the counters' bit 31, the STATUS bits, and
# the STOPPED flops and their island gates once the edits have connected them
set ends {}
foreach counter {edge late xout xdrop} {
    lappend ends "u_regs.u_${counter}_gate GATE" \
        [get_pins -of_objects [get_cells u_regs.u_${counter}_gate.u_cell*] -filter "lib_pin_name == GATE"]
}
foreach counter {edge late xout xdrop} {
    lappend ends "${counter}_count\[31\] D" [get_pins "u_regs.${counter}_count\\\[31\\\]\$_DFF_PP0_/D"]
}
foreach bit {2 3 4 5} {
    lappend ends "ack_rdata\[$bit\] D" [get_pins "u_regs.ack_rdata\\\[$bit\\\]\$_DFF_PP0_/D"]
}
foreach pin {spare_i53_sdfrbpq_1_0/D spare_i53_sdfrbpq_1_1/D spare_i38_sdfrbpq_1_0/D spare_i38_sdfrbpq_1_1/D
             spare_i53_slgcp_1_0/GATE spare_i38_slgcp_1_0/GATE} {
    lappend ends $pin [get_pins $pin]
}

set report [open $::env(REV_REPORT) w]
puts $report "edits $edits"
foreach {label pins} $ends {
    if {![llength $pins]} {
        error "no pin for $label"
    }
    puts $report [format "%-28s %s" $label [worst $pins]]
}
close $report
