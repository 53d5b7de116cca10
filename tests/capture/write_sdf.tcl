# SDF of the routed netlist at one corner, for the capture test's timed run (OpenSTA)
#
# Run from the repository root:
#   SDF_CORNER=slow SDF_OUT=FILE sta -no_splash -exit tests/capture/write_sdf.tcl
# SDF_NETLIST (default build/pnr/final.v), SDF_SPEF (default build/pnr/final_CORNER.spef, which carries
# the sign-off capacitance scale in its C_UNIT line) and SDF_SDC (default build/pnr/final_capture.sdc)
# name other inputs.
source flow/settings.tcl

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Arguments
set corner slow
if {[info exists ::env(SDF_CORNER)]} {
    set corner $::env(SDF_CORNER)
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
    fail "SDF_CORNER $corner: slow, typ or fast"
}
set inputs [dict create \
    SDF_NETLIST $result_dir/final.v \
    SDF_SPEF $result_dir/final_$corner.spef \
    SDF_SDC $result_dir/final_capture.sdc]
foreach name [dict keys $inputs] {
    if {[info exists ::env($name)]} {
        dict set inputs $name $::env($name)
    }
    if {![file exists [dict get $inputs $name]]} {
        fail "$name: no file [dict get $inputs $name]"
    }
}
if {![info exists ::env(SDF_OUT)]} {
    fail "SDF_OUT is not set"
}

# Views
# Thread count pinned so that runs repeat
sta::set_thread_count $threads
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog [dict get $inputs SDF_NETLIST]
link_design $design
read_sdc [dict get $inputs SDF_SDC]
# The file serves shift and capture alike: no arc is left out by the mode's constants
unset_case_analysis [get_ports {tst_mode tst_scan_en}]
# One delay an arc: the on-chip variation derates of the constraints are left out
unset_timing_derate
read_spef [dict get $inputs SDF_SPEF]

# SDF
file mkdir [file dirname $::env(SDF_OUT)]
write_sdf -divider / -digits 4 -include_typ -no_timestamp $::env(SDF_OUT)
puts "wrote $::env(SDF_OUT): corner $corner, [dict get $inputs SDF_NETLIST], [dict get $inputs SDF_SPEF]"
