# Utilization of a placed or routed database against the target of the specification, section 14
source flow/settings.tcl
source flow/util.tcl

proc fail {message} {
    puts "ERROR: $message"
    puts "utilization: fail"
    exit 1
}

# Database and tolerance in percentage points; the routed database is taken when it exists
if {[info exists ::env(UTIL_DB)] && $::env(UTIL_DB) ne ""} {
    set database $::env(UTIL_DB)
} elseif {[file exists $result_dir/final.odb]} {
    set database $result_dir/final.odb
} else {
    set database $result_dir/8_detail_place.odb
}
set tolerance 2.0
if {[info exists ::env(UTIL_TOLERANCE)] && $::env(UTIL_TOLERANCE) ne ""} {
    set tolerance $::env(UTIL_TOLERANCE)
}
if {![string is double -strict $tolerance] || $tolerance < 0} {
    fail "tolerance '$tolerance' is not a number of percentage points"
}
if {![file exists $database]} {
    fail "no database $database"
}

set_thread_count 2
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

# Cells by kind. Fill and decap cells are CORE_SPACER in the kit's LEF; names are matched too, in
# case a LEF gives them another class.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set skipped_area 0.0
set skipped_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
            || [string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]} {
        set skipped_area [expr {$skipped_area + $area}]
        incr skipped_count
    } elseif {[string match CORE* $type]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    } else {
        fail "[$inst getName] has master [$master getName] of class $type, which this script does not count"
    }
}
set planned_macros [dict size $macro_masters]
if {$cell_count == 0} {
    fail "$database has no standard cells"
}
if {$macro_count != $planned_macros} {
    fail "$database has $macro_count macros, the plan $planned_macros"
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
    fail "$database has no core area"
}
set core_area [expr {$core_width * $core_height}]
set margin_x [expr {$die_width - $core_width}]
set margin_y [expr {$die_height - $core_height}]
set needed [expr {$cell_area + $macro_area}]
set utilization [expr {100.0 * $needed / $core_area}]
set target [expr {100.0 * $target_utilization}]

# Die at the aspect that gives the target exactly: (aspect H - margin_x)(H - margin_y) = core
set core_target [expr {$needed / $target_utilization}]
set qa $die_aspect
set qb [expr {-($margin_x + $die_aspect * $margin_y)}]
set qc [expr {$margin_x * $margin_y - $core_target}]
set target_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set target_width [expr {$die_aspect * $target_height}]
set check_area [expr {($target_width - $margin_x) * ($target_height - $margin_y)}]

set lines {}
lappend lines "utilization of $database"
lappend lines [format "standard cells         %12.1f um2  %6d instances, without fill, decap and tap" $cell_area $cell_count]
lappend lines [format "fill, decap and tap    %12.1f um2  %6d instances, not counted" $skipped_area $skipped_count]
lappend lines [format "macros                 %12.1f um2  %6d instances" $macro_area $macro_count]
lappend lines [format "cells + macros         %12.1f um2" $needed]
lappend lines [format "core                   %12.1f um2  = %.2f x %.2f um" $core_area $core_width $core_height]
lappend lines [format "die                    %12.1f um2  = %.2f x %.2f um, aspect %.4f" \
    [expr {$die_width * $die_height}] $die_width $die_height [expr {$die_width / $die_height}]]
lappend lines [format "utilization            %12.2f %%    = %.1f / %.1f" $utilization $needed $core_area]
lappend lines [format "target                 %12.2f %%    +/- %.2f points" $target $tolerance]
lappend lines [format "core at target         %12.1f um2  = %.1f / %.2f" $core_target $needed $target_utilization]
lappend lines [format "die at %.0f:1 for target: (%.0f H - %.2f)(H - %.2f) = %.1f, H = %.2f um, W = %.2f um" \
    $die_aspect $die_aspect $margin_x $margin_y $core_target $target_height $target_width]
lappend lines [format "check: core (%.2f - %.2f) x (%.2f - %.2f) = %.1f um2, utilization %.2f %%" \
    $target_width $margin_x $target_height $margin_y $check_area [expr {100.0 * $needed / $check_area}]]
foreach line $lines {
    puts $line
}

if {abs($utilization - $target) > $tolerance} {
    puts [format "FAIL: utilization %.2f %% is outside %.2f +/- %.2f %%" $utilization $target $tolerance]
    puts "utilization: fail"
    exit 1
}
puts "utilization: pass"
