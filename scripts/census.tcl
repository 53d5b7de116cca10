# Cell census of the routed database: count and area of every instance by class. Classes follow the
# names and masters that synthesis and the flow's stages give; each instance must fall in exactly one
# class, and an instance of no class or of two fails the script. Clock gates are counted apart: a
# register group's gate is a tree cell (class clock), an island gate a spare (class spare); the C-1
# counters' two gates of release 2.0 (u_regs.u_stop_gate_hi, u_stop_gate_lo) are register groups' gates
# too. Seen to fail on a copy of the
# reference database with an added buffer named mystery_cell (no class) and a hold buffer renamed
# clkbuf_0$_DFF_P_ (two classes); runs/census.rst has the run.
source flow/settings.tcl
source flow/util.tcl

proc fail {message} {
    puts "ERROR: $message"
    puts "census: fail"
    exit 1
}

# Database
if {[info exists ::env(CENSUS_DB)] && $::env(CENSUS_DB) ne ""} {
    set database $::env(CENSUS_DB)
} else {
    set database $result_dir/final.odb
}
if {![file exists $database]} {
    fail "no database $database"
}
set census_report $report_dir/census.txt
if {[info exists ::env(CENSUS_REPORT)] && $::env(CENSUS_REPORT) ne ""} {
    set census_report $::env(CENSUS_REPORT)
}

set_thread_count 1
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

# Classes in report order: key, description, instance name patterns, names left out, master
# patterns, masters left out. An instance belongs to a class when its name matches one of the name
# patterns and none of the names left out, and its master one of the master patterns ({*} for any)
# and none of those left out. Patterns are Tcl string match patterns.
set tie_masters [list $tielo_cell $tiehi_cell]
set physical_masters {sg13g2_fill_* sg13g2_decap_* sg13g2_antenna*}
set spare_names [list "${spare_prefix}*"]
set classes [list \
    synthesized "synthesized logic (the synthesis tool's names; RTL cell instances)" \
        [list {_[0-9]*_} {*$_*} {u_*.u_cell}] {} [list {sg13g2_*}] [concat $tie_masters $physical_masters $group_clock_gate] \
    tie "tie cells (stage 1, one for up to 8 neighbouring SRAM pins, else one a load; stage 7, lockups)" \
        [list *] $spare_names $tie_masters {} \
    scan_enable "scan-enable buffers (stage 7)" \
        [list {scan_enable_buf_*}] {} [list {sg13g2_buf_*}] {} \
    lockup "lockup latches (stage 7)" \
        [list {scan_lockup_[0-9]*_[0-9]*}] {} [list $lockup_cell] {} \
    clock "clock-tree cells (stage 9) and register groups' clock gates (RTL, copied in stage 8)" \
        [list {clkbuf_*} {clk_core_root*} {clk_core_feeder*} {clk_core_branch*} {clk_core_column*} \
            {clk_core_tap_*} {clk_*_registers*} {clk_scan_port_buffer*} {clk_*_delay[0-9]*} \
            {sram_clock[0-9]*} {early_clock[0-9]*} {*_gate.u_cell} {*_gate.u_cell_copy[0-9]*} \
            {*_gate_hi.u_cell} {*_gate_lo.u_cell} {*_gate_hi.u_cell_copy[0-9]*} {*_gate_lo.u_cell_copy[0-9]*}] {} \
        [list {sg13g2_buf_*} $group_clock_gate] {} \
    hold "hold buffers (stages 9, 10, 12)" \
        [list {hold[0-9]*}] {} [list {sg13g2_buf_*} {sg13g2_dlygate*}] {} \
    repair "repair and port buffers (stages 7 to 12)" \
        [list {rebuffer[0-9]*} {split[0-9]*} {wire[0-9]*} {fanout[0-9]*} {load_slew[0-9]*} {slew_driver*} {slew_repeater*} \
            {max_cap[0-9]*} {input[0-9]*} {output[0-9]*} {tst_*_port_buffer*} {scan_out_buf_[0-9]*}] {} \
        [list {sg13g2_buf_*} {sg13g2_inv_*} {sg13g2_dlygate*}] {} \
    remap "logic that timing repair built anew (stages 8 to 12)" \
        [list {remap[0-9]*}] {} [list {sg13g2_*}] [concat $tie_masters $physical_masters $group_clock_gate] \
    spare "spare cells of the islands, island gates and spare flops with them (stage 5_1)" \
        $spare_names {} [list {sg13g2_*}] $physical_masters \
    sram "SRAMs" \
        [list {u_*.u_ram.u_macro}] {} [list {RM_IHPSG13_*}] {} \
    fill "filler cells (stage 13)" \
        [list {FILLER_*}] {} [list {sg13g2_fill_*}] {} \
    physical "antenna diodes and other physical cells; the kit needs no taps" \
        [list {ANTENNA_*}] {} [list {sg13g2_antenna*} {sg13g2_decap_*}] {}]

# Whether a string matches any pattern of a list
proc matches_any {text patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $text]} {
            return 1
        }
    }
    return 0
}

# Tally by class
set keys {}
foreach {key description names excluded_names masters excluded} $classes {
    lappend keys $key
    set count($key) 0
    set area($key) 0.0
    set master_count($key) [dict create]
}
set unclassified {}
set doubled {}
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set found {}
    foreach {key description names excluded_names masters excluded} $classes {
        if {[matches_any $name $names] && ![matches_any $name $excluded_names]
                && [matches_any $master_name $masters] && ![matches_any $master_name $excluded]} {
            lappend found $key
        }
    }
    if {[llength $found] == 0} {
        lappend unclassified "$name ($master_name)"
        continue
    }
    if {[llength $found] > 1} {
        lappend doubled "$name ($master_name): [join $found {, }]"
        continue
    }
    set key [lindex $found 0]
    set cell_area [master_area $master]
    incr count($key)
    set area($key) [expr {$area($key) + $cell_area}]
    dict incr master_count($key) $master_name
    incr total_count
    set total_area [expr {$total_area + $cell_area}]
}

# Report
set lines {}
lappend lines "cell census of $database"
lappend lines [format "%-12s %8s %14s  %s" class count "area um2" description]
foreach {key description names excluded_names masters excluded} $classes {
    lappend lines [format "%-12s %8d %14.1f  %s" $key $count($key) $area($key) $description]
}
set physical_count [expr {$count(fill) + $count(physical)}]
set physical_area [expr {$area(fill) + $area(physical)}]
set logic_count [expr {$total_count - $physical_count - $count(sram)}]
set logic_area [expr {$total_area - $physical_area - $area(sram)}]
lappend lines [format "%-12s %8d %14.1f  %s" total $total_count $total_area "every instance"]
lappend lines [format "%-12s %8d %14.1f  %s" no_fill [expr {$total_count - $physical_count}] \
    [expr {$total_area - $physical_area}] "without fill and physical cells"]
lappend lines [format "%-12s %8d %14.1f  %s" std_cells $logic_count $logic_area \
    "standard cells without fill and physical cells"]
lappend lines [format "%-12s %8d %14.1f  %s" design_cells [expr {$logic_count - $count(spare)}] \
    [expr {$logic_area - $area(spare)}] "standard cells without fill, physical cells and spares"]
# Clock gates: the register groups' gates are tree cells (class clock); the island gates are spares
set gate_classes {}
set gate_total 0
foreach key $keys {
    if {[dict exists $master_count($key) $group_clock_gate]} {
        set n [dict get $master_count($key) $group_clock_gate]
        lappend gate_classes "$n in class $key"
        incr gate_total $n
    }
}
lappend lines "clock gates ($group_clock_gate): $gate_total, [expr {$gate_total ? [join $gate_classes {, }] : {none}}]"
lappend lines "masters by class"
foreach key $keys {
    set parts {}
    foreach master_name [lsort [dict keys $master_count($key)]] {
        lappend parts "$master_name [dict get $master_count($key) $master_name]"
    }
    lappend lines [format "  %-12s %s" $key [join $parts {, }]]
}
foreach line $lines {
    puts $line
}
file mkdir [file dirname $census_report]
set out [open $census_report w]
puts $out [join $lines "\n"]
close $out

# Verdict: every instance in exactly one class
foreach entry [lrange $unclassified 0 19] {
    puts "no class: $entry"
}
foreach entry [lrange $doubled 0 19] {
    puts "two classes: $entry"
}
if {[llength $unclassified] || [llength $doubled]} {
    fail "[llength $unclassified] instances of no class, [llength $doubled] of more than one"
}
if {$total_count != [llength [$block getInsts]]} {
    fail "counted $total_count of [llength [$block getInsts]] instances"
}
foreach key {synthesized sram fill} {
    if {$count($key) == 0} {
        fail "no instance of class $key: not a routed database of this flow"
    }
}
puts "census: pass ($total_count instances in [llength $keys] classes; $census_report)"
