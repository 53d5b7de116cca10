# One mode's constraints resolved at one corner: stage 14's constraint session (flow/14_final.tcl)
# with the Liberty and final SPEF of that corner alone, so that at_mean_arrival picks the register
# nearest the mean at that corner. Experiment of runs/reference_registers_1.2.rst; the flow is not
# changed by it.
# Run from the repository root:
#   SDC_MODE=func SDC_CORNER=fast SDC_DIR=build/pnr SDC_OUT=build/refcheck/corner/fast/final_func.sdc \
#   openroad -no_splash -threads 1 -exit runs/reference_registers_1.2/corner_sdc.tcl
# SDC_DIR holds final.def and final_<corner>.spef.
source flow/settings.tcl
source flow/util.tcl

foreach name {SDC_MODE SDC_CORNER SDC_DIR SDC_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
if {![dict exists $mode_sdcs $mode]} {
    error "SDC_MODE $mode: one of [dict keys $mode_sdcs]"
}
set libs_of [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $libs_of $corner]} {
    error "SDC_CORNER $corner: one of [dict keys $libs_of]"
}
read_kit_lefs
read_def $::env(SDC_DIR)/final.def
define_corners $corner
foreach lib [dict get $libs_of $corner] {
    read_liberty -corner $corner $lib
}
read_spef -corner $corner $::env(SDC_DIR)/final_$corner.spef
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
file mkdir [file dirname $::env(SDC_OUT)]
write_sdc $::env(SDC_OUT).raw
# Library names dropped from lib cells, as stage 14's write_corner_free_sdc does
set source [open $::env(SDC_OUT).raw r]
set target [open $::env(SDC_OUT) w]
array set written {}
while {[gets $source line] >= 0} {
    set changed [regsub {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{" line]
    incr changed [regsub { -library \S+} $line "" line]
    if {$changed} {
        if {[info exists written($line)]} {
            continue
        }
        set written($line) 1
    }
    puts $target $line
}
close $source
close $target
file delete $::env(SDC_OUT).raw
