# Extraction of a routed layout written as DEF, in an openroad session of its own, which
# write_extracted_spef (util.tcl) starts. Run from the repository root, with:
#   EXTRACT_DEF    the layout
#   EXTRACT_RULES  the extraction rules (a file of spef_corners)
#   EXTRACT_CUTS   resistance of each cut layer, in ohms: a list of layer name and value
#   EXTRACT_SPEF   the file written, at the rules' nominal capacitance (C_UNIT 1 PF)
# Exits 1 on a missing setting or file, a cut layer that the technology lacks, or a failed step.
source flow/settings.tcl
source flow/util.tcl

if {[catch {
    foreach name {EXTRACT_DEF EXTRACT_RULES EXTRACT_CUTS EXTRACT_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach file [list $::env(EXTRACT_DEF) $::env(EXTRACT_RULES)] {
        if {![file exists $file]} {
            error "missing $file"
        }
    }
    read_kit_lefs
    read_def $::env(EXTRACT_DEF)
    # The technology LEF gives the cut layers its own values; the caller's are set all the same, so
    # that extract_cut_resistance of the settings decides in either case
    set tech [ord::get_db_tech]
    set line {}
    dict for {name ohms} $::env(EXTRACT_CUTS) {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name not in the technology"
        }
        $layer setResistance $ohms
        lappend line "$name [$layer getResistance]"
    }
    puts "extract: cut layers in ohm: [join $line {, }]"
    # The rules file holds one model, number 0
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
    write_spef $::env(EXTRACT_SPEF)
} message]} {
    puts "Error: extract: $message"
    exit 1
}
