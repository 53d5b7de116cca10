# The worst setup path to each endpoint of a table of scripts/correlate_setup.tcl, stage by stage, as
# the flow's timer reads it at the slow corner with one file of parasitics, for the net-by-net trace
# of the correlation record (runs/correlation.rst; scripts/correlate_nets.py compares two such
# reports). Run from the repository root. The session is set up as scripts/correlate_setup.tcl sets
# up its run base: the Liberty of settings.tcl, the parasitics, then each mode's SDC, clocks
# propagated, CRPR on.
#   CORRELATE_ENDPOINTS   the table whose endpoints are traced (required)
#   CORRELATE_SPEF        file of parasitics; default build/pnr/final_slow.spef
#   CORRELATE_TAG         name of the report; default flow
#   CORRELATE_REPORT_DIR  folder of the report; default the flow's report folder
#   CORRELATE_THROUGH     an earlier report of this script: each endpoint's path is timed through the
#                         same pins with the same edges as there, so that two runs of parasitics
#                         compare one path; default none (each run's own worst path)
# Writes <folder>/correlate_paths_<tag>.txt: for each endpoint a line "### mode rank endpoint", then
# report_checks of its worst max path (full_clock_expanded, with capacitance, slew and nets).
source flow/settings.tcl
source flow/util.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set endpoints_file [setting CORRELATE_ENDPOINTS ""]
set spef [setting CORRELATE_SPEF $result_dir/final_slow.spef]
set tag [setting CORRELATE_TAG flow]
set table_dir [setting CORRELATE_REPORT_DIR $report_dir]
set through_file [setting CORRELATE_THROUGH ""]
set database $result_dir/final.odb

if {$endpoints_file eq ""} {
    error "CORRELATE_ENDPOINTS names no table of endpoints"
}
foreach file [concat $slow_libs [list $database $spef $endpoints_file]] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# Startpoint and data path pins, with their edges, of each path of an earlier report: "mode rank" ->
# {startpoint {edge pin ...}}. The data path begins after the startpoint's clock pin (a register) or
# after the input external delay (a port). report_checks lists one path a path group: the path of
# least slack is kept.
proc read_through {file} {
    set paths [dict create]
    set channel [open $file r]
    set key ""
    set best ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^### (\S+) (\d+) } $line -> mode rank]} {
            set key "$mode $rank"
            set best ""
            continue
        }
        if {$key eq ""} {
            continue
        }
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set pins {}
            set in_data 0
            set launch 1
            continue
        }
        if {!$launch} {
            if {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> slack]} {
                if {$best eq "" || $slack < $best} {
                    set best $slack
                    dict set paths $key [list $start $pins]
                }
            }
            continue
        }
        if {[string match "*data arrival time" $line]} {
            set launch 0
            continue
        }
        if {[string match "*input external delay" $line]} {
            set in_data 1
            continue
        }
        if {[regexp {^\s+[-0-9. ]+\s([\^v]) (\S+) \(([^)]+)\)\s*$} $line -> edge pin cell]} {
            if {$in_data} {
                if {$pin ne $start} {
                    lappend pins $edge $pin
                }
            } elseif {[string first "$start/" $pin] == 0} {
                # The startpoint's clock pin; its output comes next
                set in_data 1
            }
        }
    }
    close $channel
    return $paths
}
set through [dict create]
if {$through_file ne ""} {
    if {![file exists $through_file]} {
        error "missing $through_file"
    }
    set through [read_through $through_file]
}

# Endpoints of the table, by mode, in its order
set given [dict create]
set channel [open $endpoints_file r]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "mode\t*" $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        error "$endpoints_file: unparsed line: $line"
    }
    dict lappend given [lindex $fields 0] [lindex $fields 3]
}
close $channel
if {![dict size $given]} {
    error "$endpoints_file: no endpoints"
}

set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_spef -name routed $spef
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $slow_libs -spef routed
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
sta::set_crpr_enabled 1

file mkdir $table_dir
set report $table_dir/correlate_paths_$tag.txt
set channel [open $report w]
puts $channel "# Worst max path to each endpoint of $endpoints_file, slow corner, $database, parasitics $spef"
if {$through_file ne ""} {
    puts $channel "# through the pins of the paths of $through_file"
}
puts $channel "# Generated by scripts/correlate_paths.tcl; do not edit."
close $channel
dict for {mode ends} $given {
    set rank 1
    foreach end $ends {
        set pin [get_pins -quiet $end]
        if {![llength $pin]} {
            set pin [get_ports -quiet $end]
        }
        if {![llength $pin]} {
            error "mode $mode: endpoint $end not in the design"
        }
        set channel [open $report a]
        puts $channel "### $mode $rank $end"
        close $channel
        set options [list -to $pin]
        if {[dict size $through]} {
            if {![dict exists $through "$mode $rank"]} {
                error "$through_file: no path of mode $mode rank $rank"
            }
            lassign [dict get $through "$mode $rank"] start pins
            set from [get_ports -quiet $start]
            if {![llength $from]} {
                set from [get_cells -quiet $start]
            }
            if {![llength $from]} {
                error "$through_file: startpoint $start not in the design"
            }
            set options [list -from $from]
            # Every pin but the endpoint, with its edge
            foreach {edge name} [lrange $pins 0 end-2] {
                set option [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}]
                lappend options $option [get_pins $name]
            }
            lassign [lrange $pins end-1 end] edge name
            lappend options [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] $pin
        }
        report_checks -path_delay max {*}$options -scenes $mode -format full_clock_expanded \
            -fields {capacitance slew net input_pin} -digits 5 -no_line_splits >> $report
        incr rank
    }
}
puts "wrote $report"
