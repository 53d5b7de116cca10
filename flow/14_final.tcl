# Stage 14: final database, DEF, netlist, parasitics of each corner and constraints of each grade, mode
# and corner. The router runs the stage; it starts openroad on this file once for each grade, mode and
# corner (FLOW_GRADE, FINAL_SDC_MODE and FINAL_SDC_CORNER set), which writes that grade's mode
# constraints at that corner only.
source flow/settings.tcl
source flow/util.tcl

# Grades of the hand-off and the suffix of their mode SDCs, as flow/settings.tcl names them:
# flow/<mode>.sdc at 142.9 MHz, flow/<mode>_160.sdc at 160 MHz. A written file keeps the suffix:
# final_<mode>_<corner>.sdc at 142.9 MHz, final_<mode>_160_<corner>.sdc at 160 MHz.
set final_grades {142.9 "" 160 _160}
set final_corners {slow typ fast}

# write_sdc names the library of each lib cell; without the name, a timer reads the file with the
# corner's Liberty whatever that library is called. Lines that become equal are written once.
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

# One grade's mode constraints at one corner, in openroad. FLOW_GRADE picks the grade's mode SDCs
# through flow/settings.tcl. The SDC is read with the final DEF, that
# corner's Liberty and its final SPEF only, so at_mean_arrival picks each port budget's reference
# register on the routed wires of that corner, as sign-off resolves it one corner a session. A file
# written with the three corners loaded took the register whose largest distance from the mean over
# the three was least; on clk_link no register lay within 0.005 ns of the nearest at all three
# (runs/reference_registers_1.2.rst). The SDC helper measures in openroad as in sign-off's sessions,
# lockup latches among the registers; in the router it takes edge-triggered flops only: the
# link domain's nearest flop lay 0.020 ns from the mean at the slow corner, where sign-off counted
# from a lockup latch (runs/handoff_constraints.rst).
if {[info exists ::env(FINAL_SDC_MODE)]} {
    set mode $::env(FINAL_SDC_MODE)
    set corner $::env(FINAL_SDC_CORNER)
    if {![dict exists $mode_sdcs $mode]} {
        error "FINAL_SDC_MODE $mode: one of [dict keys $mode_sdcs]"
    }
    set libs_of [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
    if {![dict exists $libs_of $corner]} {
        error "FINAL_SDC_CORNER $corner: one of [dict keys $libs_of]"
    }
    read_kit_lefs
    read_def $result_dir/final.def
    foreach lib [dict get $libs_of $corner] {
        read_liberty $lib
    }
    read_spef $result_dir/final_$corner.spef
    set ::clock_tree_built 1
    read_sdc [dict get $mode_sdcs $mode]
    set_propagated_clock [all_clocks]
    set written $result_dir/final_${mode}${grade_suffix}_$corner.sdc
    write_sdc $written.raw
    write_corner_free_sdc $written.raw $written
    file delete $written.raw
    exit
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

# Parasitics of each corner from the kit's extraction rules (write_extracted_spef, the cut layers at
# extract_cut_resistance). The pattern rules are nominal, so the slow and fast files get the
# capacitance scale that stage 12 and sign-off use (eco_cap_scale) in their C_UNIT line; the typical
# file stays nominal.
foreach {corner rules} $spef_corners {
    set spef $result_dir/final_$corner.spef
    write_extracted_spef $rules $spef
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

# Mode constraints of each grade, one openroad session a grade, mode and corner: 18 sessions, at most
# $threads at once. When $threads run, the oldest is waited for before the next starts. A session that
# fails or writes no file, or an empty one, stops the stage.
set pending {}
foreach {final_grade suffix} $final_grades {
    foreach mode [dict keys $mode_sdcs] {
        foreach corner $final_corners {
            lappend pending $final_grade $mode $corner ${mode}${suffix}_$corner
        }
    }
}
proc wait_session {session} {
    lassign $session written log channel
    if {[catch {close $channel} message]} {
        error "constraints $written: openroad failed ($log): $message"
    }
    if {![file exists $written]} {
        error "constraints $written: openroad wrote no file ($log)"
    }
    if {[file size $written] == 0} {
        error "constraints $written: openroad wrote an empty file ($log)"
    }
}
# The sessions' FLOW_GRADE is the grade they write; this session's own is put back after them
set own_grade_set [info exists ::env(FLOW_GRADE)]
if {$own_grade_set} {
    set own_grade $::env(FLOW_GRADE)
}
set running {}
foreach {final_grade mode corner name} $pending {
    if {[llength $running] >= $threads} {
        wait_session [lindex $running 0]
        set running [lrange $running 1 end]
    }
    set written $result_dir/final_$name.sdc
    set log $result_dir/logs/14_final_sdc_$name.log
    file delete -force $written
    set ::env(FLOW_GRADE) $final_grade
    set ::env(FINAL_SDC_MODE) $mode
    set ::env(FINAL_SDC_CORNER) $corner
    # Opened for writing, as its output goes to the log; close waits for it to end
    lappend running [list $written $log [open "|openroad -no_splash -threads 1 -exit flow/14_final.tcl >& $log" w]]
}
foreach session $running {
    wait_session $session
}
unset ::env(FLOW_GRADE)
if {$own_grade_set} {
    set ::env(FLOW_GRADE) $own_grade
}
unset ::env(FINAL_SDC_MODE)
unset ::env(FINAL_SDC_CORNER)

# Timing of each mode and corner with the constraints written for it at the flow grade (FLOW_GRADE),
# each scene with its corner's SPEF: a mode of the timer for each file, named as the file
# (func_160_slow for final_func_160_slow.sdc). The other grade's files differ in the clk_core period
# and what follows from it; its nine scenes are left out, as 18 scenes in one session took 27 GB and
# were stopped for want of memory (run I).
set libs_of [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
foreach corner $final_corners {
    read_spef -name $corner $result_dir/final_$corner.spef
}
foreach mode [dict keys $mode_sdcs] {
    foreach corner $final_corners {
        set name ${mode}${grade_suffix}_$corner
        set_mode $name
        define_scene $name -mode $name -liberty [dict get $libs_of $corner] -spef $corner
        read_sdc $result_dir/final_$name.sdc
    }
}
set_mode func${grade_suffix}_slow

# Reference registers of the port budgets, a line for each grade, mode, corner, clock and register
set references [dict create]
foreach {final_grade suffix} $final_grades {
    foreach mode [dict keys $mode_sdcs] {
        foreach corner $final_corners {
            set channel [open $result_dir/final_${mode}${suffix}_$corner.sdc r]
            while {[gets $channel line] >= 0} {
                if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
                    dict incr references "$final_grade $mode $corner $clock $pin"
                }
            }
            close $channel
        }
    }
}

# Timing on the extracted wires of each corner
file mkdir $report_dir
set report [open $report_dir/14_final.txt w]
puts $report "timing of $result_dir/final.odb on the SPEF of each corner, $grade MHz grade (cut layers at extract_cut_resistance $extract_cut_resistance)"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "  %-18s setup %8.3f ns  hold %8.3f ns" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
puts $report "reference registers of the port budgets in the written constraints (grade in MHz, mode, corner, clock, pin: delays):"
dict for {key count} $references {
    puts $report "  $key: $count"
}
close $report
report_design_area
