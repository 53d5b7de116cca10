# Synthesis of sundog_ebc at the slow corner; run from the repository root as 'gatesyn tools/synth.tcl'

set top sundog_ebc
set out build/synth
# SYNTH_OUT names another result folder; SYNTH_BASE_DIR a folder whose files take the place of the
# RTL files of the same name (the base layout of a metal-only revision is built from the RTL of the
# release it revises)
if {[info exists env(SYNTH_OUT)]} {
    set out $env(SYNTH_OUT)
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
# SYNTH_SDC names the constraints: flow/func.sdc (142.9 MHz grade) unless set, flow/func_160.sdc for
# the 160 MHz grade
set sdc flow/func.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc $env(SYNTH_SDC)
}
if {![file exists $sdc]} {
    error "constraints $sdc not found"
}

# Sources: the files that design.json names, else rtl/*.v
proc json_top_list {text key} {
    # The list under a key of the outermost object; the bench's own "files" lies deeper and is skipped.
    set depth 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $text $i]
        if {$char eq "\""} {
            set end [string first "\"" $text [expr {$i + 1}]]
            set word [string range $text [expr {$i + 1}] [expr {$end - 1}]]
            set i $end
            if {$depth == 1 && $word eq $key} {
                set open [string first "\[" $text $i]
                set close [string first "\]" $text $open]
                return [regexp -all -inline {[^\s",]+} [string range $text [expr {$open + 1}] [expr {$close - 1}]]]
            }
        } elseif {$char eq "\{" || $char eq "\["} {
            incr depth
        } elseif {$char eq "\}" || $char eq "\]"} {
            incr depth -1
        }
    }
    return {}
}

if {[file exists design.json]} {
    set channel [open design.json]
    set design [read $channel]
    close $channel
    set sources [json_top_list $design files]
    set includes [json_top_list $design inc]
    if {![llength $sources]} {
        error "design.json names no files"
    }
} else {
    set sources [lsort [glob rtl/*.v]]
    set includes {}
}

if {[info exists env(SYNTH_BASE_DIR)]} {
    set based {}
    foreach source $sources {
        set base $env(SYNTH_BASE_DIR)/[file tail $source]
        if {[file exists $base]} {
            lappend based $base
        } else {
            lappend based $source
        }
    }
    if {$based eq $sources} {
        error "SYNTH_BASE_DIR $env(SYNTH_BASE_DIR) replaces no source"
    }
    set sources $based
}

set_thread_count 8

# Libraries: standard cells first, as they set the units; the SRAM macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the process, not the Liberty wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells not to use
# Scan flops: the flow swaps plain flops for them after the floorplan (the specification, section 12).
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
# Delay cells: hold buffers, which layout inserts where hold needs them.
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Clock gates: none is inferred. The clock controllers' sg13g2_lgcp_1 and the register groups'
# sg13g2_slgcp_1 are instantiated in the RTL and kept below. gatesyn infers no gate for a register
# whose clock passes the selector multiplexer of a clock controller (SEQ-011, "no enable can be
# taken"), and every register here does.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}
# Latches: the design has none; sg13g2_dllrq_1 comes in as lockup latch at scan stitching.
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
# Three-state drivers and the bus keeper: the design has no three-state bus.
set_dont_use {sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_sighold}
# The kit's ORFS platform bars this flop, and the physical flow follows that platform.
set_dont_use {sg13g2_dfrbp_2}
# Physical cells, which the Liberty itself marks dont_use: antenna diode, decap and fill.
set_dont_use {sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Registers as written
# Registers keep their names and values, constant and equal ones included, so that the sign-off's
# register-by-register comparison with the RTL and eqcheck can pair them; no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs rst_n

set options {}
foreach dir $includes {
    lappend options -include $dir
}
read_rtl -top $top {*}$options {*}$sources
link_design $top

# Kit cells instantiated in the RTL stay as written: the clock gates and clock multiplexers of the
# clock controllers, whose enables synthesis could otherwise fold, and the register groups' gates.
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1"]
if {[llength $gates] < 2} {
    error "expected the clock gates of u_occ_core and u_occ_link, found [llength $gates]"
}
set_dont_touch $placed

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers (at_mean_arrival), so the clocks
# are ideal here: gatesyn would otherwise let each input start earlier by its estimate of the tree.
set_clock_latency 0 [all_clocks]

file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
