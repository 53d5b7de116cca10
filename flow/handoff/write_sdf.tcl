# SDF of the routed block at one corner (SDF_CORNER: slow or fast), in a session of its own, for
# timed simulation of build/pnr/final.v. Run from the repository root:
#   SDF_CORNER=slow tools/pnr.sh -exit flow/handoff/write_sdf.tcl
# Writes build/pnr/final_<corner>.sdf (SDF_OUT names another file). Exits 1 if an input is missing or
# the SPEF's C_UNIT line does not hold the corner's scale.
#
# Each triple holds the early (min) and late (max) delay of the corner; the typical field is empty.
# The SDC's 5% derates do not enter the file: write_sdf writes the arc delays, and a file written with
# the derates set to 1.0 came out byte for byte the same (slow corner, layout of 2026-12-23 22:50).
source flow/settings.tcl

# Arguments
set libs_of [dict create slow $slow_libs fast $fast_libs]
if {![info exists ::env(SDF_CORNER)] || ![dict exists $libs_of $::env(SDF_CORNER)]} {
    error "SDF_CORNER must be one of [dict keys $libs_of]"
}
set corner $::env(SDF_CORNER)
set sdf_file $result_dir/final_$corner.sdf
if {[info exists ::env(SDF_OUT)]} {
    set sdf_file $::env(SDF_OUT)
}
set spef $result_dir/final_$corner.spef
# Stage 14's func constraints of the flow grade (FLOW_GRADE) at this corner
set sdc $result_dir/final_func${grade_suffix}_$corner.sdc
foreach file [list $result_dir/final.odb $spef $sdc] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# Capacitance scale of the corner's SPEF
# Stage 14 writes the scale that sign-off uses (eco_cap_scale) into the C_UNIT line; a file
# without it would give nominal wires at this corner.
set scale [dict get $eco_cap_scale $corner]
set channel [open $spef r]
set c_unit ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF$} $line -> c_unit]} {
        break
    }
}
close $channel
if {$c_unit eq "" || abs($c_unit - $scale) > 1e-9} {
    error "$spef: C_UNIT '$c_unit' PF, expected the $corner scale $scale"
}

# Views of the corner
set_thread_count $threads
foreach lib [dict get $libs_of $corner] {
    read_liberty $lib
}
read_db $result_dir/final.odb

# Functional-mode constraints: drivers and loads of the ports
read_sdc $sdc
# The SDF serves every mode, so the case analysis of tst_mode and tst_scan_en is taken off. With it,
# 1,562 rows of arcs from the constants held 0 and 49,657 lines of the file differed (slow corner,
# layout of 2026-12-23 22:50).
unset_case_analysis [get_ports tst_mode]
unset_case_analysis [get_ports tst_scan_en]
read_spef $spef

# Delays and timing checks. Without -compute_unused_arcs the rows of arcs that timing leaves out
# (asynchronous set and reset: 6,323 rows on the routed layout of 2026-12-23 22:50) hold 0.
write_sdf -digits 4 -compute_unused_arcs $sdf_file
puts "wrote $sdf_file: $corner corner, parasitics of $spef (C_UNIT $c_unit PF), constraints of $sdc"
