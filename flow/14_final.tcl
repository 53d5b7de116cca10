# Stage 14: final database, DEF, netlist, mode constraints and parasitics of each corner
source flow/settings.tcl
source flow/util.tcl

# write_sdc names the library of each lib cell, once for every corner loaded; without the names,
# the constraints hold at any one corner. Lines that become equal are written once.
proc write_corner_free_sdc {source_file target_file} {
    set source [open $source_file r]
    set target [open $target_file w]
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
}

# Views: slow and fast corner
set_thread_count $threads
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/13_fill.odb
source $rc_script

# Modes, with the built tree's port budgets
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
set_mode func

# Database, DEF and netlist come before extraction, which drops the router's patches
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $fill_cells $result_dir/final.v
foreach {mode sdc} $mode_sdcs {
    write_sdc -mode $mode $result_dir/final_$mode.sdc.raw
    write_corner_free_sdc $result_dir/final_$mode.sdc.raw $result_dir/final_$mode.sdc
    file delete $result_dir/final_$mode.sdc.raw
}

# Parasitics of each corner from the kit's extraction rules. The pattern rules are nominal, so the
# slow and fast files get the capacitance scale that stage 12 and sign-off use (eco_cap_scale) in
# their C_UNIT line; the typical file stays nominal.
foreach {corner rules} $spef_corners {
    extract_parasitics -ext_model_file $rules
    set spef $result_dir/final_$corner.spef
    write_spef $spef
    if {![dict exists $eco_cap_scale $corner]} {
        continue
    }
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

# Timing on the extracted wires: setup at the slow corner, hold at the slow and the fast corner
read_spef -name slow $result_dir/final_slow.spef
read_spef -name fast $result_dir/final_fast.spef
foreach {mode sdc} $mode_sdcs {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
}
set report [open $report_dir/14_final.txt w]
puts $report "timing of $result_dir/final.odb on the SPEF of each corner"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "  %-14s setup %8.3f ns  hold %8.3f ns" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
close $report
report_design_area
