# Parasitics of a routed layout at one corner as stage 14 extracts them, with one setting changed,
# for the correlation record (runs/correlation.rst). Run from the repository root.
#   CORRELATE_ENGINE     flow (default): the flow's extraction (write_extracted_spef of util.tcl,
#                        OpenRCX in an openroad session), as stages 11, 12 and 14 run it; router: the
#                        router's own extract_parasitics in this session, as the flow ran it before
#   CORRELATE_RC_SCRIPT  1 (default): the platform's wire values (rc_script) sourced before the
#                        extraction, as stage 14 does; 0: not sourced
#   CORRELATE_CUT_RES    flow (default): the cut layers at extract_cut_resistance of the settings,
#                        as stage 14 extracts; db: the cut layers' resistance that the database
#                        holds; lef: the technology LEF's. The platform's wire values (rc_script) set
#                        the cut layers to their estimate values, 2 ohm a via against the LEF's 20,
#                        and every database saved after them keeps those.
#   CORRELATE_EXTRACT_ARGS  further options of the router's extract_parasitics, for example
#                        "-coupling_threshold 0.1" or "-for_timing" (as stage 12 ran it before); router
#                        only; default none
#   CORRELATE_EXTRACTION_VERSION  set_extraction_version before the router's extraction; router only;
#                        default none (main)
#   CORRELATE_DATABASE   the routed database; default build/pnr/final.odb
#   CORRELATE_CORNER     slow (default), typ or fast: the rules of spef_corners and the capacitance
#                        scale of eco_cap_scale (none at typ) of that corner
#   CORRELATE_TAG        name of the file; default extract
# Writes build/pnr/correlate_<tag>_<corner>.spef, capacitance scaled as stage 14 scales it.
source flow/settings.tcl
source flow/util.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set engine [setting CORRELATE_ENGINE flow]
set rc [setting CORRELATE_RC_SCRIPT 1]
set cut_res [setting CORRELATE_CUT_RES flow]
set extract_args [setting CORRELATE_EXTRACT_ARGS ""]
set version [setting CORRELATE_EXTRACTION_VERSION ""]
set database [setting CORRELATE_DATABASE $result_dir/final.odb]
set corner [setting CORRELATE_CORNER slow]
set tag [setting CORRELATE_TAG extract]
if {$engine ni {flow router} || $rc ni {0 1} || $cut_res ni {flow db lef} || ![dict exists $spef_corners $corner]} {
    error "CORRELATE_ENGINE flow|router, CORRELATE_RC_SCRIPT 0|1, CORRELATE_CUT_RES flow|db|lef, CORRELATE_CORNER [join [dict keys $spef_corners] |]"
}
if {$engine eq "flow" && ($extract_args ne "" || $version ne "")} {
    error "CORRELATE_EXTRACT_ARGS and CORRELATE_EXTRACTION_VERSION are options of the router's extraction (CORRELATE_ENGINE router)"
}
if {$cut_res eq "flow"} {
    set cut_res $extract_cut_resistance
}
if {![file exists $database]} {
    error "missing $database"
}
set rules [dict get $spef_corners $corner]
set spef $result_dir/correlate_${tag}_$corner.spef

set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
if {$rc} {
    source $rc_script
}

# Each engine prints the cut layers' resistance of its extraction
if {$engine eq "flow"} {
    puts "write_extracted_spef $rules $spef, cut layers: $cut_res"
    set extract_cut_resistance $cut_res
    write_extracted_spef $rules $spef
} else {
    if {$version ne ""} {
        set_extraction_version $version
    }
    puts "extract_parasitics -ext_model_file $rules $extract_args, cut layers: $cut_res"
    extract_routed_wires -cut_resistance $cut_res -ext_model_file $rules {*}$extract_args
    write_spef $spef
}

# Capacitance scale of the corner, as stage 14 writes it
if {[dict exists $eco_cap_scale $corner]} {
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    set scale [dict get $eco_cap_scale $corner]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "$spef has no line *C_UNIT 1 PF to scale"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
}
