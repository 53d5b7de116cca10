# Liberty timing model of the routed block at one corner (CORNER: slow, typ or fast), in a session of
# its own: with several corners loaded, a model takes the slow corner's clock-to-output. The func
# constraints are stage 14's file of the grade (FLOW_GRADE) at the same corner, whose port budgets
# were resolved on that corner's routed wires: final_func_<corner>.sdc at 142.9 MHz,
# final_func_160_<corner>.sdc at 160 MHz. The model depends on the grade: its clk_core minimum_period
# is the period less the worst setup slack (make timing-model-grades). The model is
# build/handoff/sundog_ebc_<corner>.lib at 142.9 MHz and sundog_ebc_160_<corner>.lib at 160 MHz, its
# library named with the same suffix; TIMING_MODEL_OUT names another file.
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
set model_sdc $handoff_dir/work/func${grade_suffix}_model_$corner.sdc
file mkdir [file dirname $model_sdc]
set func_sdc $result_dir/final_func${grade_suffix}_$corner.sdc
if {![file exists $func_sdc]} {
    error "no constraints $func_sdc: run stage 14 (make final)"
}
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

set model_file $handoff_dir/sundog_ebc${grade_suffix}_$corner.lib
if {[info exists ::env(TIMING_MODEL_OUT)]} {
    set model_file $::env(TIMING_MODEL_OUT)
}
set name [dict get $corner_names $corner]
write_timing_model -library_name sundog_ebc${grade_suffix}_$name -cell_name sundog_ebc $model_file
