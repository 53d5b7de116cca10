# Stage 14: final database, DEF, netlist, parasitics of each corner and constraints of each mode and corner.
# The router runs the stage; it starts openroad on this file once for each mode and corner
# (FINAL_SDC_MODE and FINAL_SDC_CORNER set), which writes that mode's constraints at that corner only.
source flow/settings.tcl
source flow/util.tcl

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

# One mode's constraints at one corner, in openroad. The SDC is read with the final DEF, that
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
    set written $result_dir/final_${mode}_$corner.sdc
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

# Mode constraints, one openroad session a mode and corner, the nine at once
set sessions {}
foreach {mode sdc} $mode_sdcs {
    foreach corner {slow typ fast} {
        set written $result_dir/final_${mode}_$corner.sdc
        file delete -force $written
        set ::env(FINAL_SDC_MODE) $mode
        set ::env(FINAL_SDC_CORNER) $corner
        set log $result_dir/logs/14_final_sdc_${mode}_$corner.log
        # Opened for writing, as its output goes to the log; close waits for it to end
        lappend sessions $written $log [open "|openroad -no_splash -threads 1 -exit flow/14_final.tcl >& $log" w]
    }
}
unset ::env(FINAL_SDC_MODE)
unset ::env(FINAL_SDC_CORNER)
foreach {written log session} $sessions {
    if {[catch {close $session} message]} {
        error "constraints $written: openroad failed ($log): $message"
    }
    if {![file exists $written]} {
        error "constraints $written: openroad wrote no file ($log)"
    }
}

# Timing of each mode and corner with the constraints written for it, each scene with its corner's
# SPEF: a mode of the timer for each file
set libs_of [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
foreach corner {slow typ fast} {
    read_spef -name $corner $result_dir/final_$corner.spef
}
foreach {mode sdc} $mode_sdcs {
    foreach corner {slow typ fast} {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $libs_of $corner] -spef $corner
        read_sdc $result_dir/final_${mode}_$corner.sdc
    }
}
set_mode func_slow

# Reference registers of the port budgets, a line for each mode, clock and register
set references [dict create]
foreach {mode sdc} $mode_sdcs {
    foreach corner {slow typ fast} {
        set channel [open $result_dir/final_${mode}_$corner.sdc r]
        while {[gets $channel line] >= 0} {
            if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
                dict incr references "$mode $corner $clock $pin"
            }
        }
        close $channel
    }
}

# Timing on the extracted wires of each corner
set report [open $report_dir/14_final.txt w]
puts $report "timing of $result_dir/final.odb on the SPEF of each corner (cut layers at extract_cut_resistance $extract_cut_resistance)"
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "  %-14s setup %8.3f ns  hold %8.3f ns" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
puts $report "reference registers of the port budgets in the written constraints (mode, corner, clock, pin: delays):"
dict for {key count} $references {
    puts $report "  $key: $count"
}
close $report
report_design_area
