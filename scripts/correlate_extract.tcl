# Slow-corner parasitics of the routed layout as stage 14 extracts them, with one setting changed,
# for the correlation record (runs/correlation.rst). Run from the repository root.
#   CORRELATE_RC_SCRIPT  1 (default): the platform's wire values (rc_script) sourced before the
#                        extraction, as stage 14 does; 0: not sourced
#   CORRELATE_CUT_RES    db (default): the cut layers' resistance that the database holds; lef: the
#                        technology LEF's. The platform's wire values (rc_script) set the cut layers
#                        to their estimate values, 2 ohm a via against the LEF's 20, and every
#                        database saved after them keeps those.
#   CORRELATE_EXTRACT_ARGS  further options of extract_parasitics, for example
#                        "-coupling_threshold 0.1"; default none
#   CORRELATE_EXTRACTION_VERSION  set_extraction_version before the extraction; default none (main)
#   CORRELATE_TAG        name of the file; default extract
# Writes build/pnr/correlate_<tag>_slow.spef, capacitance scaled as stage 14 scales it.
source flow/settings.tcl
source flow/util.tcl

# Resistance of each cut layer in the technology LEF, in ohms
proc tech_lef_cut_resistance {} {
    set channel [open $::tech_lef r]
    set layer ""
    set cut 0
    set found [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $channel
    if {![dict size $found]} {
        error "no cut layer resistance in $::tech_lef"
    }
    return $found
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set rc [setting CORRELATE_RC_SCRIPT 1]
set cut_res [setting CORRELATE_CUT_RES db]
set extract_args [setting CORRELATE_EXTRACT_ARGS ""]
set version [setting CORRELATE_EXTRACTION_VERSION ""]
set tag [setting CORRELATE_TAG extract]
if {$rc ni {0 1} || $cut_res ni {db lef}} {
    error "CORRELATE_RC_SCRIPT 0|1, CORRELATE_CUT_RES db|lef"
}
set database $result_dir/final.odb
if {![file exists $database]} {
    error "missing $database"
}

set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
if {$rc} {
    source $rc_script
}
if {$cut_res eq "lef"} {
    dict for {name ohms} [tech_lef_cut_resistance] {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name of the technology LEF not in the database"
        }
        $layer setResistance $ohms
    }
}
# Resistance of the cut layers as the session holds them
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "cut layer [$layer getName]: [$layer getResistance] ohm"
    }
}

if {$version ne ""} {
    set_extraction_version $version
}
puts "extract_parasitics -ext_model_file [dict get $spef_corners slow] $extract_args"
extract_parasitics -ext_model_file [dict get $spef_corners slow] {*}$extract_args
set spef $result_dir/correlate_${tag}_slow.spef
write_spef $spef

# Capacitance scale of the slow corner, as stage 14 writes it
set channel [open $spef r]
set text [read $channel]
close $channel
set scale [dict get $eco_cap_scale slow]
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "$spef has no line *C_UNIT 1 PF to scale"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
