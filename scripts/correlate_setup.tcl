# The 10 worst setup endpoints of each mode at the slow corner, as the flow's timer reads them on the
# routed layout, one line an endpoint, for the comparison with sign-off (scripts/correlate_setup.py).
# Run from the repository root. The session is set up as scripts/report_closure.tcl sets it up; each
# CORRELATE_* variable changes one setting of it, for the experiments of the correlation record
# (runs/correlation.rst):
#   CORRELATE_LIBERTY   flow (default): the Liberty of settings.tcl; for the standard cells,
#                       platform: the ORFS platform's file, kit: the kit's own (libs.ref);
#                       SRAM views as in settings.tcl
#   CORRELATE_SPEF      file of parasitics; default build/pnr/final_slow.spef
#   CORRELATE_CRPR      1 (default) or 0: clock reconvergence pessimism removal
#   CORRELATE_CLOCK_DERATE  sdc (default) or off: the SDC's derates, or 1.0 on clock cells and nets
#   CORRELATE_ORDER     scene (default): parasitics, then the SDC, so the port budgets take their
#                       reference registers on the routed arrivals; sdc: the SDC before the parasitics
#   CORRELATE_ANALYSIS  default, or ocv: analysis type set to on-chip variation after the SDC
#   CORRELATE_ENDPOINTS a table of this script: time its endpoints, rank for rank, rather than the
#                       worst 10, so that experiments compare the same paths
#   CORRELATE_TAG       name of the table; default base
#   CORRELATE_REPORT_DIR  folder of the table; default the flow's report folder
# Writes <folder>/correlate_<tag>.txt.
source flow/settings.tcl
source flow/util.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set liberty [setting CORRELATE_LIBERTY flow]
set spef [setting CORRELATE_SPEF $result_dir/final_slow.spef]
set crpr [setting CORRELATE_CRPR 1]
set clock_derate [setting CORRELATE_CLOCK_DERATE sdc]
set order [setting CORRELATE_ORDER scene]
set analysis [setting CORRELATE_ANALYSIS default]
set endpoints_file [setting CORRELATE_ENDPOINTS ""]
set tag [setting CORRELATE_TAG base]
set table_dir [setting CORRELATE_REPORT_DIR $report_dir]
set database $result_dir/final.odb
set endpoint_count 10

# Slow-corner views
switch $liberty {
    flow {
        set libs $slow_libs
    }
    platform {
        set libs [lreplace $slow_libs 0 0 $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    }
    kit {
        set libs [lreplace $slow_libs 0 0 $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    }
    default {
        error "CORRELATE_LIBERTY $liberty: flow, platform or kit"
    }
}
foreach file [concat $libs [list $database $spef]] {
    if {![file exists $file]} {
        error "missing $file"
    }
}
if {$crpr ni {0 1} || $clock_derate ni {sdc off} || $order ni {scene sdc} || $analysis ni {default ocv}} {
    error "CORRELATE_CRPR 0|1, CORRELATE_CLOCK_DERATE sdc|off, CORRELATE_ORDER scene|sdc, CORRELATE_ANALYSIS default|ocv"
}

set_thread_count $threads
foreach lib $libs {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
if {$order eq "scene"} {
    read_spef -name routed $spef
}
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    if {$order eq "scene"} {
        define_scene $mode -mode $mode -liberty $libs -spef routed
    } else {
        define_scene $mode -mode $mode -liberty $libs
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$clock_derate eq "off"} {
        # Clock paths at 1.0; data paths keep the SDC's derates
        foreach side {-early -late} {
            set_timing_derate $side -clock -cell_delay 1.0
            set_timing_derate $side -clock -net_delay 1.0
        }
    }
    if {$analysis eq "ocv"} {
        set_operating_conditions -analysis_type on_chip_variation
    }
}
if {$order eq "sdc"} {
    read_spef $spef
}
sta::set_crpr_enabled $crpr

# Endpoints of an earlier table, by mode, in its order
set given [dict create]
if {$endpoints_file ne ""} {
    if {![file exists $endpoints_file]} {
        error "missing $endpoints_file"
    }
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
}

# Worst max-check slack at one endpoint pin, and the startpoint of that path
proc endpoint_slack {mode name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "mode $mode: endpoint $name not in the design"
    }
    set paths [find_timing_paths -scenes $mode -path_delay max -to $pin -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "mode $mode: no setup path to $name"
    }
    # One path a group: the worst of them counts
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    return $worst
}

# The worst endpoints of a mode: every max check (setup, recovery, output), one line an endpoint
set lines {}
lappend lines "# 10 worst setup endpoints of each mode, slow corner, $database, parasitics $spef"
lappend lines "# endpoints: [expr {$endpoints_file eq "" ? "the worst $endpoint_count of each mode" : "those of $endpoints_file"}]"
lappend lines "# liberty $liberty ([lindex $libs 0]), crpr $crpr, clock derate $clock_derate, order $order, analysis $analysis"
lappend lines "# Generated by scripts/correlate_setup.tcl; do not edit."
lappend lines [join {mode rank slack_ns endpoint startpoint} "\t"]
foreach {mode sdc} $mode_sdcs {
    if {[dict size $given]} {
        if {![dict exists $given $mode] || [llength [dict get $given $mode]] != $endpoint_count} {
            error "$endpoints_file: mode $mode has no $endpoint_count endpoints"
        }
        set rank 1
        foreach end [dict get $given $mode] {
            lassign [endpoint_slack $mode $end] slack start
            lappend lines [join [list $mode $rank [format %.4f $slack] $end $start] "\t"]
            incr rank
        }
        continue
    }
    set paths [find_timing_paths -scenes $mode -path_delay max -group_path_count 50 \
        -endpoint_path_count 1 -sort_by_slack]
    set worst [dict create]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        # The same endpoint may head paths of two groups: its worst slack counts
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    set ranked {}
    dict for {end entry} $worst {
        lappend ranked [list [lindex $entry 0] $end [lindex $entry 1]]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {[llength $ranked] < $endpoint_count} {
        error "mode $mode: only [llength $ranked] constrained endpoints"
    }
    set rank 1
    foreach entry [lrange $ranked 0 [expr {$endpoint_count - 1}]] {
        lassign $entry slack end start
        lappend lines [join [list $mode $rank [format %.4f $slack] $end $start] "\t"]
        incr rank
    }
}

file mkdir $table_dir
set table [open $table_dir/correlate_$tag.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
