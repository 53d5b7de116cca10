# Slow-corner parasitics of the routed layout as stage 14 extracts them, with one setting changed,
# for the correlation record (runs/correlation.rst). Run from the repository root.
#   CORRELATE_RC_SCRIPT  1 (default): the platform's wire values (rc_script) sourced before the
#                        extraction, as stage 14 does; 0: not sourced
#   CORRELATE_CUT_RES    flow (default): the cut layers at extract_cut_resistance of the settings,
#                        as stage 14 extracts; db: the cut layers' resistance that the database
#                        holds; lef: the technology LEF's. The platform's wire values (rc_script) set
#                        the cut layers to their estimate values, 2 ohm a via against the LEF's 20,
#                        and every database saved after them keeps those.
#   CORRELATE_EXTRACT_ARGS  further options of extract_parasitics, for example
#                        "-coupling_threshold 0.1"; default none
#   CORRELATE_EXTRACTION_VERSION  set_extraction_version before the extraction; default none (main)
#   CORRELATE_TAG        name of the file; default extract
# Writes build/pnr/correlate_<tag>_slow.spef, capacitance scaled as stage 14 scales it.
source flow/settings.tcl
source flow/util.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set rc [setting CORRELATE_RC_SCRIPT 1]
set cut_res [setting CORRELATE_CUT_RES flow]
set extract_args [setting CORRELATE_EXTRACT_ARGS ""]
set version [setting CORRELATE_EXTRACTION_VERSION ""]
set tag [setting CORRELATE_TAG extract]
if {$rc ni {0 1} || $cut_res ni {flow db lef}} {
    error "CORRELATE_RC_SCRIPT 0|1, CORRELATE_CUT_RES flow|db|lef"
}
if {$cut_res eq "flow"} {
    set cut_res $extract_cut_resistance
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

if {$version ne ""} {
    set_extraction_version $version
}
# extract_routed_wires prints the cut layers' resistance of the extraction
puts "extract_parasitics -ext_model_file [dict get $spef_corners slow] $extract_args, cut layers: $cut_res"
extract_routed_wires -cut_resistance $cut_res -ext_model_file [dict get $spef_corners slow] {*}$extract_args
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
