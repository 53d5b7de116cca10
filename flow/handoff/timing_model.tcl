# Liberty timing model of the routed block at one corner (CORNER: slow, typ or fast), in a session of
# its own: with several corners loaded, a model takes the slow corner's clock-to-output. The func
# constraints are stage 14's file of the same corner, whose port budgets were resolved on that
# corner's routed wires.
source flow/settings.tcl
source flow/util.tcl

set handoff_dir build/handoff
set corner $::env(CORNER)
set libs_of [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $libs_of $corner]} {
    error "CORNER must be one of [dict keys $libs_of], not '$corner'"
}

set_thread_count $threads
foreach lib [dict get $libs_of $corner] {
    read_liberty $lib
}
read_db $result_dir/final.odb

# Functional-mode constraints without set_driving_cell: the model would count the clock port's
# driver into every arc
set model_sdc $handoff_dir/work/func_model_$corner.sdc
file mkdir [file dirname $model_sdc]
set func_sdc $result_dir/final_func_$corner.sdc
set source [open $func_sdc r]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
if {$dropped == 0} {
    error "$func_sdc has no set_driving_cell line to drop: check the written constraints"
}
# Port budgets count from reference registers that stage 14 resolved on the routed wires; constraints
# without them were resolved before the tree
set channel [open $model_sdc r]
set referenced [regexp -- {-reference_pin } [read $channel]]
close $channel
if {!$referenced} {
    error "$func_sdc has no -reference_pin: its port budgets were not resolved on the built tree"
}
read_sdc $model_sdc
read_spef $result_dir/final_$corner.spef

set name [dict get $corner_names $corner]
write_timing_model -library_name sundog_ebc_$name -cell_name sundog_ebc $handoff_dir/sundog_ebc_$corner.lib
