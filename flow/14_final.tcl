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

# Views: slow, typical and fast corner
set_thread_count $threads
foreach lib [concat $slow_libs $typ_libs $fast_libs] {
    read_liberty $lib
}
read_db $result_dir/13_fill.odb
source $rc_script

# Database, DEF and netlist come before extraction, which drops the router's patches
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $fill_cells $result_dir/final.v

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

# Modes with the built tree's port budgets. Each mode's scenes carry the final SPEF of their corner
# before its SDC is read, as in stage 12: at_mean_arrival then picks each budget's reference register
# on the routed wires, not on wire-free delays. The scenes cover the three corners that sign-off times
# and the hand-off models serve: the register picked is the one whose largest distance from the mean
# over the three is least. Sign-off resolves the same SDC one corner a session, so its register may
# differ at a corner by a few picoseconds of clock arrival (runs/handoff_constraints.rst).
set libs_of [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
foreach corner {slow typ fast} {
    read_spef -name $corner $result_dir/final_$corner.spef
}
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    foreach corner {slow typ fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libs_of $corner] -spef $corner
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
set_mode func

# Mode constraints as resolved
foreach {mode sdc} $mode_sdcs {
    write_sdc -mode $mode $result_dir/final_$mode.sdc.raw
    write_corner_free_sdc $result_dir/final_$mode.sdc.raw $result_dir/final_$mode.sdc
    file delete $result_dir/final_$mode.sdc.raw
}

# Reference registers of the port budgets, a line for each mode, clock and register
set references [dict create]
foreach {mode sdc} $mode_sdcs {
    set channel [open $result_dir/final_$mode.sdc r]
    while {[gets $channel line] >= 0} {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict incr references "$mode $clock $pin"
        }
    }
    close $channel
}

# Timing on the extracted wires of each corner
set report [open $report_dir/14_final.txt w]
puts $report "timing of $result_dir/final.odb on the SPEF of each corner"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "  %-14s setup %8.3f ns  hold %8.3f ns" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
puts $report "reference registers of the port budgets in the written constraints (mode, clock, pin: delays):"
dict for {key count} $references {
    puts $report "  $key: $count"
}
close $report
report_design_area
