# Stage 4: every flop but the clock controllers' becomes its scan twin, ahead of the power grid
source flow/settings.tcl
source flow/util.tcl

open_stage 3_pins
set block [ord::get_db_block]
set db [ord::get_db]
array set twin_of $scan_twins

# The twin has two pins more (SCD, SCE), so dbInst swapMaster refuses it: a new instance takes the
# old one's name, nets and group; SCD and SCE stay open until stitching
set swapped 0
set kept {}
array set by_master {}
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists twin_of($plain)]} {
        continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster $twin_of($plain)]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} {
            error "$twin_of($plain) has no pin $pin for $name"
        }
        $target connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
    incr by_master($plain)
}

# What is left unswapped must be the controllers' own flops
set left {}
foreach inst [$block getInsts] {
    if {[info exists twin_of([[$inst getMaster] getName])] && ![scan_excluded [$inst getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "[llength $left] flops left unswapped, such as [lindex $left 0]"
}
if {![llength $kept]} {
    error "no flop of $scan_exclude found: the clock controllers are missing"
}

set report [open $report_dir/4_scan_swap.txt w]
foreach line [list "swapped $swapped flops" "kept unscanned [llength $kept]: [lsort $kept]"] {
    puts $line
    puts $report $line
}
foreach plain [lsort [array names by_master]] {
    set line [format "  %-18s -> %-18s %6d" $plain $twin_of($plain) $by_master($plain)]
    puts $line
    puts $report $line
}
close $report

save_stage 4_scan_swap
