# Crossing exceptions by endpoint, every mode.
# For each mode, every path that a set_max_delay covers is traced from its source (a clock or an
# asynchronous input) to its endpoint, and the endpoint is matched against the crossing table of the
# specification, section 11.2 (the rows below). The script fails on an excepted endpoint that matches no
# row, on a bound that differs from its row's, on a row that matches nothing, on a crossing endpoint whose
# hold check is still timed, and on a path between two clocks that no exception covers (a crossing that
# the table does not list). Writes build/pnr/reports/exceptions.txt and, for the test program's masks,
# build/pnr/reports/capture_crossing_endpoints.txt.
#
# Environment: EXC_DB (default build/pnr/final.odb), EXC_SDC_DIR (the folder of func.sdc, shift.sdc and
# capture.sdc; default flow), EXC_REPORT (default build/pnr/reports/exceptions.txt).
source flow/settings.tcl
source flow/util.tcl

set database $result_dir/final.odb
if {[info exists ::env(EXC_DB)]} {
    set database $::env(EXC_DB)
}
set sdc_dir flow
if {[info exists ::env(EXC_SDC_DIR)]} {
    set sdc_dir $::env(EXC_SDC_DIR)
}
set report_file $report_dir/exceptions.txt
if {[info exists ::env(EXC_REPORT)]} {
    set report_file $::env(EXC_REPORT)
}
set mask_file [file join [file dirname $report_file] capture_crossing_endpoints.txt]

# Crossing table
# row: name, class, modes, source kind, source name, endpoint pattern, bound in ns. The first row that
# matches takes an endpoint.
set crossing_table {
    {gray_pointer synchronizer {func capture} clock clk_link
        {^u_(qin\.u_wr|qout\.u_head)_gray_sync\.sync_stage1\[[0-9]+\][^/]*/D$} 6.998}
    {gray_pointer synchronizer {func capture} clock clk_core
        {^u_(qin\.u_head|qout\.u_wr)_gray_sync\.sync_stage1\[[0-9]+\][^/]*/D$} 6.998}
    {core_ready synchronizer {func capture} clock clk_core
        {^u_link_rx\.u_core_ready_sync\.sync_stage1[^/]*/D$} 6.998}
    {apb_request synchronizer func clock clk_apb
        {^u_regs\.u_req_sync\.sync_stage1[^/]*/D$} 6.998}
    {apb_request synchronizer capture clock clk_scan
        {^u_regs\.u_req_sync\.sync_stage1[^/]*/D$} 6.998}
    {apb_request_data qualified func clock clk_apb
        {^u_regs\.(op_addr|op_wdata|op_write|thresh_chan)[^/]*/D$} 6.998}
    {apb_request_data qualified capture clock clk_scan
        {^u_regs\.(op_addr|op_wdata|op_write|thresh_chan)[^/]*/D$} 6.998}
    {core_acknowledge synchronizer {func capture} clock clk_core
        {^u_apb\.u_ack_sync\.sync_stage1[^/]*/D$} 6.998}
    {core_answer_data qualified {func capture} clock clk_core
        {^u_apb\.(apb_prdata|apb_pslverr)[^/]*/D$} 6.998}
    {core_reset_state synchronizer func clock clk_core
        {^u_core_rst_sync\.sync_stage1[^/]*/D$} 6.998}
    {core_reset_state synchronizer capture port rst_n
        {^u_core_rst_sync\.sync_stage1[^/]*/D$} 40.0}
    {reset_synchronizer reset func port rst_n
        {^(u_rst_core|u_occ_core\.u_rst_sync)\.sync_stage[12][^/]*/RESET_B$} 6.998}
    {reset_synchronizer reset func port rst_n
        {^(u_rst_link|u_occ_link\.u_rst_sync)\.sync_stage[12][^/]*/RESET_B$} 8.0}
    {reset_synchronizer reset func port rst_n
        {^u_rst_apb\.sync_stage[12][^/]*/RESET_B$} 20.0}
    {reset_synchronizer reset shift port rst_n
        {^u_occ_(core|link)\.u_rst_sync\.sync_stage[12][^/]*/RESET_B$} 6.998}
    {reset_bypass reset {shift capture} port rst_n
        {/RESET_B$} 6.998}
    {capture_request synchronizer {func shift capture} port tst_cap_core
        {^u_occ_core\.u_cap_sync\.sync_stage1[^/]*/D$} 6.998}
    {capture_request synchronizer {func shift capture} port tst_cap_link
        {^u_occ_link\.u_cap_sync\.sync_stage1[^/]*/D$} 8.0}
    {scan_enable scan_enable capture port tst_scan_en
        {(/SCE|^u_[a-z0-9]+\.u_ram\.u_macro/[AB]_MEN)$} 40.0}
    {scan_output scan_output capture clock clk_core
        {^tst_so\[[0-9]+\]$} 40.0}
}
set async_inputs {rst_n tst_cap_core tst_cap_link tst_scan_en}

# Design and modes
set_thread_count $threads
read_kit_libs
read_db $database
set modes {}
foreach mode {func shift capture} {
    set sdc [file join $sdc_dir $mode.sdc]
    if {![file exists $sdc]} {
        error "no constraints for mode $mode: $sdc"
    }
    set_mode $mode
    read_sdc $sdc
    define_scene $mode -mode $mode -liberty $slow_libs
    lappend modes $mode
}

proc clock_name {clock} {
    if {$clock eq ""} {
        return "-"
    }
    return [get_name $clock]
}

proc clock_period {name} {
    return [get_property [get_clocks $name] period]
}

# The row that takes an endpoint, or ""
proc match_row {mode source_kind source_name endpoint} {
    foreach row $::crossing_table {
        lassign $row name class row_modes row_kind row_source pattern bound
        if {[lsearch -exact $row_modes $mode] < 0} {
            continue
        }
        if {$row_kind ne $source_kind || $row_source ne $source_name} {
            continue
        }
        if {[regexp $pattern $endpoint]} {
            return $row
        }
    }
    return ""
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

set failures {}
set report [open $report_file w]
set masks [open $mask_file w]
puts $report "Crossing exceptions by endpoint: scripts/report_exceptions.tcl on $database, constraints from $sdc_dir"
puts $report "Rows: the crossing table of the specification, section 11.2. Generated file; do not edit."
puts $masks "# Capture-mode crossing endpoints between clk_core, clk_link and clk_scan, for the test program's masks."
puts $masks "# Generated by scripts/report_exceptions.tcl on $database; do not edit."
puts $masks "# instance\tpin\trow\tclass\tfrom\tto"

foreach mode $modes {
    set_mode $mode
    set sources {}
    foreach clock [all_clocks] {
        lappend sources [list clock [get_name $clock]]
    }
    foreach port $async_inputs {
        lappend sources [list port $port]
    }
    # endpoint -> {row class source target bound}; an endpoint's rise and fall ends are taken once
    set classified [dict create]
    set seen_rows [dict create]
    set crossing_timed 0
    foreach source $sources {
        lassign $source source_kind source_name
        if {$source_kind eq "clock"} {
            set from [get_clocks $source_name]
        } else {
            set from [get_ports $source_name]
        }
        set ends [find_timing_paths -scenes $mode -path_delay max -from $from \
            -group_path_count 1000000 -endpoint_path_count 1]
        set excepted_here [dict create]
        foreach end $ends {
            set startpoint [get_full_name [get_property $end startpoint]]
            # an asynchronous input with an input delay starts paths of that clock too: take it as a port
            if {$source_kind eq "clock" && [lsearch -exact $async_inputs $startpoint] >= 0} {
                continue
            }
            set endpoint [get_full_name [get_property $end endpoint]]
            set target [clock_name [get_property $end endpoint_clock]]
            if {![$end is_path_delay]} {
                # a timed path between two clocks that no exception covers
                if {$source_kind eq "clock" && $target ne "-" && $target ne $source_name} {
                    lappend failures "$mode: $endpoint is reached from $source_name and timed on $target with no crossing exception"
                    incr crossing_timed
                }
                continue
            }
            # the bound of a path delay is its required time plus the endpoint's setup or recovery margin
            set bound [format %.3f [ns [expr {[$end required] + [$end margin]}]]]
            set row [match_row $mode $source_kind $source_name $endpoint]
            if {$row eq ""} {
                lappend failures "$mode: excepted endpoint $endpoint (from $source_name, bound $bound ns) is of no kind in the crossing table"
                continue
            }
            lassign $row name class row_modes row_kind row_source pattern row_bound
            if {abs($bound - $row_bound) > 0.0005} {
                lappend failures "$mode: $endpoint (row $name, from $source_name) is bounded at $bound ns; the table gives $row_bound ns"
                continue
            }
            dict set seen_rows $row 1
            dict set excepted_here $endpoint 1
            set key "$endpoint|$source_name"
            if {![dict exists $classified $key] || [lindex [dict get $classified $key] 3] eq "-"} {
                dict set classified $key [list $name $class $source_name $target $bound]
            }
        }
        # hold must not be timed on an excepted crossing endpoint
        set min_ends [find_timing_paths -scenes $mode -path_delay min -from $from \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $min_ends {
            set endpoint [get_full_name [get_property $end endpoint]]
            if {[dict exists $excepted_here $endpoint]} {
                lappend failures "$mode: $endpoint is a crossing endpoint from $source_name with a timed hold check"
            }
        }
    }

    # counts by row, source, capturing clock and bound; capture-mode endpoints for the masks
    set counts [dict create]
    set excepted_pins [dict create]
    dict for {key entry} $classified {
        set endpoint [lindex [split $key |] 0]
        lassign $entry name class source_name target bound
        dict incr counts "$name|$class|$source_name|$target|$bound"
        dict set excepted_pins $endpoint 1
        if {$mode eq "capture" && [lsearch -exact $async_inputs $source_name] < 0 && $class ne "scan_output"} {
            regexp {^(.*)/([^/]+)$} $endpoint all instance pin
            puts $masks "$instance\t$pin\t$name\t$class\t$source_name\t$target"
        }
    }

    # rows of this mode that matched nothing
    foreach row $crossing_table {
        lassign $row name class row_modes
        if {[lsearch -exact $row_modes $mode] >= 0 && ![dict exists $seen_rows $row]} {
            lappend failures "$mode: row $name from [lindex $row 4] matches no endpoint"
        }
    }

    puts $report ""
    puts $report "Mode $mode: [dict size $excepted_pins] excepted endpoints, $crossing_timed paths between clocks without an exception"
    puts $report [format "  %-20s %-13s %-13s %-9s %9s %10s" row class from to "bound ns" endpoints]
    foreach key [lsort [dict keys $counts]] {
        lassign [split $key |] name class source target bound
        puts $report [format "  %-20s %-13s %-13s %-9s %9s %10d" $name $class $source $target $bound \
            [dict get $counts $key]]
    }
}
close $masks

puts $report ""
if {[llength $failures]} {
    puts $report "FAIL: [llength $failures] findings"
    foreach failure [lrange $failures 0 199] {
        puts $report "  $failure"
    }
} else {
    puts $report "PASS: every excepted endpoint is of a kind in the crossing table, at its bound"
}
close $report

set text [open $report_file r]
puts [read $text]
close $text
if {[llength $failures]} {
    error "crossing exceptions: [llength $failures] findings, see $report_file"
}
