# Settings of the physical flow of sundog_ebc, by stage; every stage script sources this file

# Design and folders
set design sundog_ebc
# The Makefile passes the netlist and the result folder; these are their usual places
set netlist build/synth/sundog_ebc.v
if {[info exists ::env(PNR_NETLIST)]} {
    set netlist $::env(PNR_NETLIST)
}
set result_dir build/pnr
if {[info exists ::env(PNR_DIR)]} {
    set result_dir $::env(PNR_DIR)
}
set report_dir $result_dir/reports
set threads 4

# Kit views: slow corner for placement and timing at placement. Technology and cell LEF are the
# ORFS platform's, which sign-off reads the layout with: the kit's own tech LEF names its top via
# rule viaTop1Array, which the platform's lacks, so a DEF made with it does not read there.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_1p RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lefs [list $kit_ref/sg13g2_sram/lef/$sram_1p.lef $kit_ref/sg13g2_sram/lef/$sram_2p.lef]
# Standard-cell Liberty of every corner: the platform's too, which sign-off times with (revision
# 0.1.3). The kit's own files (libs.ref, revision 0.1.4) have other delay and check tables for 10
# cells: sg13g2_a21oi_1, _a21oi_2, _a22oi_1, _nand4_1, _nor4_2, _o21ai_1, _dfrbpq_1, _dfrbpq_2,
# _sdfrbp_1 and _sdfrbp_2. On the release layout the 10 worst func setup paths at the slow corner
# read 0.146 to 0.347 ns below sign-off with the kit's files and 0.020 to 0.095 ns below with these;
# the rest is the parasitics (the correlation record). SRAM views are the kit's in both.
set stdcell_lib_dir $platform_dir/lib
set slow_libs [list \
    $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib]

# Modes and their constraints, read from the repository root
# Capture before shift: see the scene order in stages 10 and 11
# Grades: 142.9 MHz (flow/<mode>.sdc, clk_core 6.998 ns) and 160 MHz (flow/<mode>_160.sdc, 6.25 ns).
# FLOW_GRADE selects the files for a session; default 142.9.
set grade 142.9
if {[info exists ::env(FLOW_GRADE)]} {
    set grade $::env(FLOW_GRADE)
}
set grade_suffix [dict get {142.9 "" 160 _160} $grade]
set mode_sdcs [list func flow/func$grade_suffix.sdc capture flow/capture$grade_suffix.sdc shift flow/shift$grade_suffix.sdc]
set place_sdc flow/func$grade_suffix.sdc

# Wire values: the kit's ORFS platform (per-layer RC correlated to extraction). These are estimate
# values for placement, the clock tree and global routing. They also set the database's cut layers
# to 2 ohm a via (Via1 to Via4; TopVia1 0.4, TopVia2 0.22), against the technology LEF's 20 ohm
# (4.0, 2.2), and every database saved after them keeps those; see extract_cut_resistance.
set rc_script $platform_dir/setRC.tcl

# 1 floorplan
set target_utilization 0.52
# Placement repairs (timing-driven buffering, design repair) add cells after sizing: the placed
# design may stand this much above the target
set utilization_growth 0.06
# Outline fixed at RTL freeze. The routed layout of the first full pass held 1,591,050 um2 of
# standard cells and macros; at 52% that needs 3,059,712 um2 of core, which 229 rows of 3.78 um
# and 7,360 sites of 0.48 um give within 0.1% (3,058,062 um2): a die of 3552.96 x 888.30 um,
# aspect 4.00. Stage 1 still reports the outline that the netlist's own area would give.
set core_rows 229
set core_sites 7360
set die_aspect 4.0
set site CoreSite
set site_width 0.48
set row_height 3.78
# Core margins: 21 sites at the sides and 3 rows at the top and bottom, as rows start on
# multiples of the row height from the die's corner; both on the track grid
set core_margin_x 10.08
set core_margin_y 11.34
# Tracks on Metal1 to Metal5 at the cells' own grid, not the LEF pitches (0.42 vertical, 0.48 horizontal)
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
# Signals on Metal1 to Metal5 (Metal1 for pin access); TopMetal1 and TopMetal2 carry no signal
set signal_layers {Metal1 Metal5}
set route_layers Metal2-Metal5
# Cells added after synthesis, counted ahead into the area: scan enable buffers (one per 8 flops)
# and lockup latches with their tie cells (at most two per chain)
set scan_fanout 8
set lockup_cell sg13g2_dllrq_1
set tiehi_cell sg13g2_tiehi
set tielo_cell sg13g2_tielo
set scan_enable_buffer sg13g2_buf_2
set scan_out_buffer sg13g2_buf_4

# Tied SRAM pins that one tie cell serves (the Liberty's fanout limit), their span along the macro
# edge in um (one bit of an SRAM is 17.68 um wide and holds up to 5 pins tied low), and the least
# distance between two pins of one tie net, um
set macro_tie_fanout 8
set macro_tie_span 60.0
set macro_tie_gap 2.0

# 2 macros
# Master of each planned macro (the specification, section 4)
set macro_masters [list \
    u_acc0 $sram_2p u_acc1 $sram_2p u_acc2 $sram_2p u_acc3 $sram_2p u_qin $sram_2p u_qout $sram_2p \
    u_ker0 $sram_1p u_ker1 $sram_1p u_ker2 $sram_1p u_ker3 $sram_1p]
set west_zone 60.0
# RTL instances of the west zone, beside the west edge's clock, APB, reset and test pins
set west_modules {u_occ_core u_occ_link u_tclk_apb u_rst_core u_rst_link u_rst_apb u_core_rst_sync u_apb}
# Channels between macros of the lower row; snapped to sites, they stay within 30 to 40 um
set macro_channel 39.5
# Channels between the accumulators, west to east. A channel of w um gives w / 0.48 tracks on each
# of Metal2 and Metal4, of which stage 10 leaves 0.35 and 0.85: 2.5 tracks per um. The SRAMs block
# Metal1 to Metal4 and Metal5 runs east-west, so every net across the row takes a channel or the
# west gap. Nets across the row by nearest gap, 9_cts.odb with 39.5 um channels (netlist of commit
# b7ee85d): west gap 17, channels 85, 187 and 27; the middle channel takes the drain's frame bus and
# the register buses, as the drain reads all four accumulators. With a quarter spare: 85 nets need
# 106 tracks, 43 um; 187 need 234 tracks, 94 um; 27 need 34 tracks, under the plan's 30 um.
# The third channel is taken to the plan's 40 um: at 30 um its north mouth kept 3 tracks of overflow.
set accumulator_channels {43.0 94.0 40.0}
# The link pins (68) and their nets need the qin to qout gap. At 40 um the global router's grid gave
# the gap 80 vertical tracks (11 to 17 a 7.2 um gcell) and overflowed at it by 25; 68 nets with a
# quarter spare need 85 tracks, 43 um at 2 tracks per um: 48 um
set link_gap 48.0
# Gap between the facing pin edges of u_ker2 and u_ker3, for their read registers
set kernel_gap 40.0
set macro_halo 4.0
# North band: the channel slices under their pins, and below them the RTL instances that serve all
# slices; the slices' part is at least this high, more if their cells need it at this density
set north_modules {u_xdet}
set north_ports {smp_o_*}
# Multiplexer levels over up to this many neighbouring channels stand in their middle slice. At 8
# the slices took 195 cells more and global routing overflowed by 41 tracks, against 13 at 4.
set local_channels 4
set slice_band_min 60.0
# Room in the north group's part of the band for the nets that leave the channels and turn east or
# west there, half of each channel's nets a side: between the first two channels 85 / 2 + 187 / 2 =
# 136 nets run in the same stretch. A um of height holds 2.38 tracks on each of Metal3 and Metal5, of
# which stage 10 leaves 0.5 and 0.85 (Metal5 less 4% for the straps): 3.1 tracks per um, so 136 nets
# need 44 um. With 30 um (94 nets, the middle channel's half alone) 13 tracks stayed over.
set north_turn_height 44.0
# Band density. At 0.55 (a 170 um band, netlist of commit 16a2fd7) global routing overflowed in the
# band by 25,000 horizontal tracks: about 690 nets crossed a north-south cut of the band, which holds
# 3.1 horizontal tracks per um of height at stage 10's adjustments, so about 220 um are needed; 0.45
# gives 208 um, plus the room for the channels' nets below
set slice_band_density 0.45
# Band heights of release 1.0's floorplan (stage 2 report of its layout): the later releases keep them,
# as their cells need less, so that the accumulator row, the supply straps and the pins stay put
set frozen_slice_y0 718.20
set frozen_band_y0 635.04
set macro_row_gap 30.0
# Cells added by repairs and stitching that serve one group alone join its region within this reach
set group_join_margin 20.0

# 3 pins
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set pin_corner_avoidance 20.0
# Release 1.0's signal pins (runs/release_1.0_pins.txt, from its hand-off LEF): later releases keep
# them; the pin placer alone chose new places for 676 of 689 pins from the changed netlist
set frozen_pin_table runs/release_1.0_pins.txt

# 4 scan swap: plain flop and its scan twin
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# The clock controllers' own flops stay unscanned (the specification, section 11.1)
set scan_exclude {u_occ_core u_occ_link}

# 5 power grid
set rail_width 0.44
# Metal5 straps lie over rails of their own net, or they block the rails' via stacks to TopMetal1:
# rails alternate VSS, VDD every row (3.78 um) from VSS at the core's bottom, so the pitch is an
# odd number of row pairs (7 x 7.56 um) and the first (VSS) strap is centred on the fifth rail
set strap_m5_width 2.0
set strap_m5_pitch 52.92
set strap_m5_offset 14.12
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
# Over the SRAMs: one VDD and VSS pair in the lower part of the macro (VDD! pins reach only 47 um up
# from the pin edge) and pairs over the upper part (VDDARRAY! starts at 45 or 53 um)
set sram_strap_width 2.0
set sram_strap_pitch 40.0
set sram_strap_offset 10.0

# 5_1 spare-cell islands (generated tables: tools/spare_mix.py and tools/spare_islands.py on release
# 1.1's routed layout). Cells of the islands are named spare_*: stage 7 leaves their flops off the
# chains, and the census, scan check and clock report list them as spares.
set spare_mix_file flow/spare_mix.txt
set spare_islands_file flow/spare_islands.txt
set spare_prefix spare_
# The Liberty's default_max_fanout
set spare_tie_fanout 8
set spare_tielo_cell sg13g2_tielo
set spare_tielo_pin L_LO
set spare_tiehi_cell sg13g2_tiehi
set spare_tiehi_pin L_HI
set spare_flop_cell sg13g2_sdfrbpq_1

# 6 global placement
# Target density: no region is fuller than 44% and the free area outside them 29%, so clusters may
# spread to half their area; at 0.62 engine clusters and the north group's strip overflowed global
# routing by 1 to 4 tracks a gcell
set place_density 0.50
set place_timing_driven 1
# Routability-driven: cells swell where the placer's global routes are congested. The residual
# overflow at 0.50 was in clusters (1 to 3 tracks a gcell), which the placer's own routing estimate
# also showed (top 1% of gcells at 4.1 times the target)
set place_routability_driven 1
# The placer's routes see every track; stage 10 leaves 0.5 of Metal3 and 0.85 of Metal5, about 0.7
# of the horizontal tracks (1.19 and 2.02 a um), where the residual overflow lies: the cells swell
# until the placer's demand is 0.7 of its capacity
set place_routability_target 0.7
# Sites of room on each side of every cell in global placement: the residual overflow lay in the
# engine's densest cluster (19 to 32 horizontal tracks a gcell asked for), and cells average 11
# sites, so one site a side lowers a cluster's pin density by about a sixth
set place_padding 1
set place_seed 1

# 7 scan stitch
set scan_chain_count 8
set scan_length_spread 0.10
set scan_first_stage_pattern {*sync_stage1*}
set asynchronous_inputs {rst_n tst_cap_core tst_cap_link}
set scan_domain_order {clk_apb clk_link clk_core}

# 8 detailed placement
set max_displacement 50
# Share of the slew and capacitance limits (percent) that design repair keeps in hand at placement
set place_slew_margin 20
set place_cap_margin 20

# Cells that placement repairs may not use: clock gates, hold delay cells, bus keeper, the flop the
# platform bars, physical cells
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}

# 9 clock tree
# Fast and typical views: hold repair beside the slow corner, and the clock report
set fast_libs [list \
    $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_1p}_fast_1p32V_m55C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_2p}_fast_1p32V_m55C.lib]
set typ_libs [list \
    $stdcell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib]
# Core trunk (the specification, sections 11 and 13): the feeder from the core selector to the root,
# the root, two branch levels to four columns under the accumulator row (the macro channels lead
# north), and per column its taps in the north band and in the engine band
set trunk_buffer sg13g2_buf_16
set feeder_stage 1000.0
# Trunk height: this far below the accumulator row
set trunk_drop 30.0
# Taps: per column two in the north band, evenly along it, and two in the engine band, this far
# either side of the column and below the trunk
set north_taps_per_column 2
set engine_tap_dx 185.0
set engine_tap_drop 190.0
# Register groups' clock gates (the RTL's ebc_clkgate_scan): copied in stage 8 so that one drives at
# most gate_fanout flops within gate_span um (x plus y); the tree builder balances the branches
# behind them against the rest of the tree. sg13g2_slgcp_1 is the kit's only such gate, of drive 1:
# at 8 flops within 150 um (948 gates) sign-off read 229 ps at the flops' clock pins at the typical
# corner against its 150 ps (2,157 pins over). Its output reaches 150 ps at about 35 fF there; 5
# flops (15 fF) within 60 um (about 13 fF of wire) keep under it. On layout run N the flow's timer
# read at most 113 ps at a gate's output at the typical corner, with 1,843 gates (run M4: 4 flops,
# 2,296 gates, 106 ps).
set group_clock_gate sg13g2_slgcp_1
set gate_fanout 5
set gate_span 60.0
# Below the taps, the tree builder; the kit's Liberty fanout limit of 8 binds clock nets too
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
# Slew the builder's leaves aim at, slow corner, ns. Left to the libraries it aimed at 83.6 ps and
# built 372 sg13g2_buf_16 of 1,019 tree buffers (layout run H): the tree drew 20.65 mW of the 53.103 mW
# at 142.9 MHz (run G's sign-off, typical corner). At 0.15 ns the builder used 145 sg13g2_buf_16 and the
# tree 5.9 mW less on placement estimates, flop spread 0.246 ns against 0.374 ns (probes on run H's
# placement, runs/timing_160/layout_runs.rst, run I). Sign-off limits clock pin slew to 150 ps at the
# typical corner, about 0.75 of the slow corner's.
set cts_max_slew 0.15
# SRAM clock pins get own buffers fed this many levels above their leaf in the builder's tree, for
# an earlier clock
set sram_levels_up 2
set sram_buffer sg13g2_buf_8
# Registers that launch missed recovery paths get own buffers fed this many levels above their leaf.
# At 3 levels u_rst_core.sync_stage2, a port-path register, came 0.379 ns before the mean of the
# core flops on the routed layout (slow corner), against the 0.3 ns port spread, and took the skew
# to 0.604 ns; a level is about 0.13 ns there. At 2 levels (layout run I) it came 0.127 ns before the
# earliest other core flop and took the flop spread to 0.353 ns (0.226 ns without it), while its
# recovery paths kept 0.97 ns of slack at 6.25 ns (func, slow corner); at 1 level it stays among the
# other flops.
set reset_levels_up 1
# Delay buffers at the link and APB selectors, which bring their trees to the core tree's arrival
# for scan shift
set delay_buffer sg13g2_buf_4
# Buffer at the clk_scan port, ahead of the three selectors
set scan_port_buffer sg13g2_buf_8
set max_delay_buffers 40
# Hold into the SRAMs needs a margin; hold is read at the fast corner too
set hold_margin 0.1
# Hold repair alone may use the delay cells, which the other repairs may not (dont_use_cells): one
# sg13g2_dlygate4sd3_1 (16.3 um2) gives the hold delay of several sg13g2_buf_1 (7.3 um2 each). On
# layout run M4, 3,296 buffers of hold repair took 25,106 um2, 0.82% of the core.
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# 10 global route
# Signals and clocks on Metal1 to Metal5 (the specification, section 14)
set route_bottom_layer Metal1
set route_top_layer Metal5
# Capacity held back per layer: a crowded Metal2 slows detailed routing most
# Metal3 at 0.45, not 0.5: the last horizontal overflow sat in single gcells of Metal3
set route_layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}
# Global-route overflow let through to detailed routing, in tracks. After timing repair on the
# global routes 1 to 7 tracks stay over, each in a single gcell at a channel mouth or the link gap,
# and the count moves by as much with any small change of the floorplan; detailed routing, which
# fails on any marker, is the gate for those few. The release 2.1 RTL left 10 tracks on layout run
# M3 and 14 on its rerun with the placement's spare pull, all but one in the channel east of u_acc1
# (x 1490 to 1534 um, the drain's pending registers), hence 15.
set route_overflow_limit 15
set antenna_diode sg13g2_antennanp
# Antenna ratios are repaired to this share (percent) below the rule's limit
set antenna_ratio_margin 30
# Setup slack aimed at by the repair on global routes
set route_setup_margin 0.0
# Tap balance of the clk_core tree on the global routes (flow/clock_balance.tcl): rounds at most, and
# the mid-range distance from the latest tap that stays without a stage, ns
# Off (0 rounds; the taps are still reported): on the global routes the taps' arrivals differ from the
# routed ones by up to 0.28 ns, and the balanced layout of the release 2.0 RTL came out with a flop
# spread of 0.528 ns and an insertion of 3.020 ns at the slow corner (runs/timing_160/layout_runs.rst,
# run F), against 0.318 ns with the C-1 RTL (run B)
set balance_rounds 0
# about half of one stage of sg13g2_buf_16 below a tap (0.11 to 0.13 ns on the global routes)
set balance_tolerance 0.06
# Share of the slew and capacitance limits (percent) that design repair keeps in hand on global routes
set route_slew_margin 10
set route_cap_margin 10

# 11 detailed route
set route_threads 8
set route_seed 0
# Rounds of diodes and routing again while antenna violations remain on the detailed routes
set antenna_rounds 3

# 12 ECO
# Capacitance of the extracted wires at the slow and fast corner, as shares of what each corner's
# rules of spef_corners give: sign-off's parasitics scale the kit's pattern rules by 1.12 at the slow
# corner and 0.88 at the fast (the C_UNIT of its SPEF files)
set eco_cap_scale {slow 1.12 fast 0.88}
# Share of the slew and capacitance limits (percent) kept in hand on routed wires
set eco_slew_margin 10
set eco_cap_margin 10
# Setup slack kept in hand on routed wires. On the routed layout of 2026-12-23 07:55 (whole sign-off
# in build/signoff_full: -0.022 ns) this stage's timing read, at sign-off's 300 worst endpoints in
# func mode at the slow corner, from 0.30 ns less to 0.18 ns more slack than sign-off (median 0.04 ns
# less): the extractors differ in wire resistance, the timers in pessimism.
set eco_setup_margin 0.2
# Rounds of repair and routing at most
set eco_rounds 3

# 13 fill
# Filler cells only: the kit's decap cells break rule M1.b in the KLayout deck
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# 14 final
# Extraction: the kit's pattern rules, one file for every corner. The *.magic.rules files beside it
# are written for another extractor: read by extract_parasitics they gave about 0.9 fF a um of wire,
# against 0.2 to 0.3 from the pattern rules, and a routed setup slack of -7.4 ns where the pattern
# rules give +0.81 ns (build/pnr/11_detail_route_failed.odb of commit a0e06fd's flow).
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_corners [list slow $rcx_rules typ $rcx_rules fast $rcx_rules]
# Every extraction of the routed wires (stages 11, 12 and 14 and the correlation scripts) runs
# write_extracted_spef of util.tcl: OpenRCX in an openroad session, on the layout written as DEF.
# Cut-layer resistance of those extractions: lef, the technology LEF's (Cont 22 ohm, Via1 to Via4
# 20 ohm, TopVia1 4.0 ohm, TopVia2 2.2 ohm), as sign-off extracts; db, what the database holds,
# rc_script's estimate values. With db the flow's timer read the 10 worst func setup paths 48 to
# 141 ps better than sign-off on the release 1.2 layout, slow corner (the correlation record, section
# Release 1.2 layout). The estimate values stay in the database for the estimates of later repairs.
set extract_cut_resistance lef
# Corner names of the hand-off views, as the kit's Liberty files end
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
