Layout runs toward the 160 MHz grade
====================================

Each row is one run of the flow with ``FLOW_GRADE=160`` (clk_core at 6.25 ns, setup uncertainty 0.19 ns), from synthesis or from the first stage whose inputs changed.
Slack is func mode at the slow corner unless the row says otherwise, in ns.
"Flow" figures are the flow's own timer; "sign-off" figures are ``signoff run signoff/sundog_ebc_160.toml --only ...`` on that layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
     - result
   * - A
     - 03118a4
     - Release 2.0 flow: the layout from the synthesized netlist of the C-1 RTL (synthesis at 6.998 ns), no revision stage; the router's own extraction
     - Routed, GDS in 9 min 12 s. Flow: setup +0.210, hold +0.112 (fast). Sign-off ``slack`` and ``electrical`` pass: setup +0.186, hold +0.111. Sign-off ``clocks`` fails: 6 clock pins over 150 ps at the typical corner (222 ps at ``u_xdet.div_rem[58]``). Own clock report, slow: clk_core insertion 2.278 ns, flop spread 0.378 ns, flops and SRAMs 0.588 ns.
   * - B
     - 833e8a3 (``r20c``)
     - A, with the flow's extraction by sign-off's extractor and the LEF's via resistance (``runs/correlation.rst``), and the tap balance of stage 10 (``flow/clock_balance.tcl``)
     - Routed. Flow: setup +0.199, hold +0.104. Own clock report, slow: insertion 2.752 ns, flop spread 0.318 ns, flops and SRAMs 0.536 ns; the taps' mid-ranges 2.511 to 2.652 ns (from 1.988 to 2.224 ns mean in run A).
   * - C
     - 66b6974
     - B, with the release 2.0 RTL (``runs/timing_160/causes.rst``) synthesized at 6.25 ns, clock gates gathered again after ``improve_placement`` (stage 8)
     - Stage 11 stops: a ring on ``spare_i49_lo_0`` (an a22oi spare with all four inputs on one tie net) through five rounds, at other seeds and with 55 neighbouring nets routed again.
   * - D
     - 93371a5
     - C, with each island's inputs on its tie-low cells in turn (stage 5_1)
     - Routed without a ring. Stage 12 stops: after hold repair (940 cells) func setup -0.026, capture +0.056, shift +0.126. The worst path is the reset recovery from ``u_rst_core.sync_stage2`` (west edge) to ``gen_slice[11]`` through 40 repair buffers.
   * - E
     - 5bf952a
     - D, with the core reset synchronizer and its test-mode selector at the die middle (1776, 380 um)
     - Stage 12 stops: func -0.001, capture -0.071 (``rst_n`` from the west pin through the middle to the far clears). Reverted (``71758f1``).
   * - F
     - cacb46c
     - D, with the core reset synchronizer's last stage on the early clock (stage 9, two levels above its leaf)
     - Routed, GDS. Flow: setup +0.043 (func and capture), hold +0.101 (fast). Own clock report, slow corner, fails: clk_core insertion 3.020 ns (limit under 3.0), flop spread 0.528 ns, flops and SRAMs 0.730 ns (limit 0.6), port flops 0.357 ns from the mean (limit 0.3); typical and fast pass. The tap balance had added stages on global-route arrivals of 1.821 to 2.745 ns. The balance is now off (``balance_rounds 0``).
   * - G
     - 09590f8
     - F, with the tap balance off and the north group's clock gates kept in the north group (stage 2)
     - Routed, GDS in 13 min 3 s. Flow: setup +0.115 (func and capture, slow), hold +0.101 (fast). Own clock report passes at slow, typical and fast: clk_core insertion 2.277 ns, flop spread 0.321 ns, flops and SRAMs 0.532 ns, port flops 0.163 ns from the mean (slow).
   * - H
     - 0fd3197
     - G, with the spare islands chosen again on the 2.0 layouts (103 islands, generator reach 135 um)
     - Routed, GDS in 13 min 34 s. Flow: setup +0.111 (func and capture, slow), hold +0.114 (fast). ``make checks`` on the placement passes (farthest standard cell 147.7 um from an island). Own clock report: typical and fast pass; slow fails in shift mode only (clk_scan skew of flops and SRAMs 0.616 ns against 0.6); func clk_core insertion 2.264 ns, flop spread 0.322 ns, flops and SRAMs 0.523 ns.
   * - I
     - 133a710
     - H, with the tree builder's leaves aiming at 0.15 ns slew at the slow corner (``cts_max_slew``, probes below), and stage 12's shift balance taking delay buffers off the middle of each chain (run H's took them off the tree's end, where ``remove_buffers`` refused the last: RSZ-0097)
     - Routed, GDS in 9 min 16 s from stage 12. Flow: setup +0.200 ns (func and capture, slow), hold +0.099 ns (shift, fast). Shift balance: 5 of 12 ``clk_link`` and 5 of 15 ``clk_apb`` delay buffers taken off. Own clock report passes at slow, typical and fast: slow clk_core insertion 2.227 ns, skew of flops and SRAMs 0.375 ns (shift 0.375 ns, from 0.616 ns), port flops 0.235 ns from the mean; flop spread 0.353 ns, of which the core reset synchronizer's last stage (early clock, two levels up) is 0.127 ns before every other core flop: 0.226 ns without it. ``make sram-lead``: every SRAM clock pin 0.18 to 0.26 ns ahead of its read registers' mean, read paths +0.285 ns or more at 6.25 ns (slow).

   * - J
     - d40a251
     - I, with the core reset synchronizer's early clock one level above its leaf (``reset_levels_up 1``; two in run I)
     - Routed, GDS. Flow: setup +0.200 ns (func and capture, slow), hold +0.096 ns (shift, fast). Own clock report passes at slow, typical and fast: slow flop spread 0.240 ns, skew of flops and SRAMs 0.372 ns, insertion 2.232 ns. ``make checks`` fails: scan chain 1 breaks after ``u_engine.u_sched.sample_num[0]``; stage 10's setup repair rebuilt 12 cones of logic (RSZ-9903) with ``tst_scan_en`` held at 0 and left ``u_engine.u_drain.pend[24][2]``'s ``SCD`` on the output of an inverter of ``sample_num[0]`` (105 flops on no chain, lengths 699 to 807). Sign-off ``equiv`` compares with ``tst_scan_en`` at 0 and passes on it.
   * - K
     - f00b4aa
     - J, with every setup repair keeping logic and pin order (``repair_timing -skip_pin_swap``, stages 8, 9, 10 and 12), and the hand-off views of both grades (stage 14)
     - Routed, GDS in 20 min 43 s from stage 8. Flow: setup +0.132 ns (func and capture, slow), hold +0.100 ns (shift, fast). Scan check passes: 6,426 flops on 8 chains of 800 to 807. Own clock report passes at both grades and three corners: slow clk_core insertion 2.259 ns, skew of flops and SRAMs 0.400 ns; flop spread 0.260 ns (the core reset synchronizer 1.999 ns and one ``sg13g2_buf_2`` leaf of ``thresh_rd_data`` 2.019 ns earliest; gated flops of ``u_acc1`` and ``u_regs`` latest, 2.259 ns). ``make checks`` fails on spare reach: the tree builder's ``clkbuf_1_1_0_clk_core_tap_e3_1`` (``sg13g2_buf_16``) stands 159.5 um from the nearest island centre.
   * - L
     - 014c6d6
     - K, with stage 12 trimming the flop spread (leaf buffers of early flops one size down, builder's buffers above late flops one size up, above 0.235 ns) and pulling standard cells over 140 um from an island centre toward it
     - Routed, GDS from stage 12. Stage 12: 1 leaf buffer down (the core reset synchronizer's early-clock buffer, ``sg13g2_buf_8`` to ``sg13g2_buf_4``), 24 builder's buffers up, 37 cells pulled toward their islands; flow setup +0.131 ns (func and capture, slow), hold +0.100 ns (shift, fast). ``make own-checks-routed`` passes (859 s): spare reach 148.5 um, scan 8 chains of 800 to 807, flop spread 0.232 ns, skew 0.393 ns, insertion 2.252 ns (slow, every mode, both grades). ``make correlate`` against sign-off at 160 MHz: 30 of 30 endpoints within 0.001 ns. Sign-off: section "Sign-off of run L".
   * - M
     - 5ac0c38
     - L's flow, with the release 2.1 RTL: the flush of ``u_qin`` while the block is not running, and the arrival stamp store (``runs/inbound_repair.rst``); synthesis 29,353 cells, 6,804 registers
     - Routed, GDS from synthesis in 9 min. Stage 8: setup -0.045 ns (ideal clocks). Flow after stage 12: setup +0.101 ns (func and capture, slow), hold +0.097 ns (shift, fast). Clock trim: flop spread 0.304 ns before, 0.278 ns after (298 early flops, 244 of them behind clock gates, which have no smaller size). ``make checks`` fails three ways: chains 4 and 5 break after ``u_xdet.div_den[120]`` and ``div_den[29]``, where stage 12's repair drove the next ``SCD`` through a pair of ``rebuffer`` inverters (the scan check followed buffers only; the flush passes on them); a hold buffer of round 1 (``hold22722``) stands 156.5 um from ``spare_i64``; utilization 54.29%. Sign-off ``--release`` at both grades: 28 passed, ``record`` failed on the figures of run L (setup +0.116 ns at 160 MHz, power 52.253 mW).
   * - trim trial
     - (not committed)
     - M, with stage 12's trim also taking one size off the builder's buffer above an early flop's gate, and off the topmost builder's buffer whose every flop below is early
     - Stage 12 only: 9 buffers one size down, spread 0.278 ns after the trim as in M. The earliest flops (1.934 ns) hang on ``sg13g2_buf_2`` leaves of tap ``clk_core_tap_e3``, under buffers that also drive later flops. Dropped.
   * - M2
     - 2276b71
     - M, with the scan check following inverters (an odd count fails), and stage 12 pulling far cells after the round's repairs
     - Stage 12 to GDS: setup +0.101 ns, hold +0.097 ns; the scan check passes (8 chains of 848 to 850 flops). Three cells of ``u_regs`` near ``spare_i64`` stand up to 154.9 um from it: legal placement put the pulled cells back.
   * - M3
     - 23c3d4d
     - M2, with the pull from 130 um (140 before)
     - Release 2.1 candidate. Stage 12: 457 cells pulled, setup +0.099 ns (func and capture, slow), hold +0.098 ns; spread 0.278 ns after the trim. Sign-off ``--record`` at both grades: SIGNOFF PASS, 28 checks each (``runs/timing_160/signoff_run_M3.txt``): setup +0.114 ns at 160 MHz and +0.842 ns at 142.9 MHz, hold +0.111 ns, power 52.258 mW at 160 MHz and 47.720 mW at 142.9 MHz (``runs/timing_160/power_classes_M3.txt``). Own checks: every step passes but ``checks`` and ``utilization`` (utilization 54.29%); farthest standard cell 148.5 um from an island; scan flush 16 of 16; four-state 8 of 8; clock report at both grades and three corners: clk_core insertion 2.214 ns, flop spread 0.278 ns, skew of flops and SRAMs 0.430 ns, port flops 0.134 ns and SRAMs 0.278 ns from the mean (slow); ``make sram-lead``: leads 0.075 to 0.250 ns, read paths +0.099 ns or more at 6.25 ns (slow). ``make capture-test``: 51,008 bits compared a window, 3,312 masked, 0 mismatches at zero delay and with the slow and fast SDF. CI's ``make checks`` on its placement fails the spare reach: ``u_regs.late_count[16]`` 167.8 um from ``spare_i64`` (stage 12 pulls it in the routed layout only).
   * - M3 with the placement's pull
     - (not committed)
     - M3, with stage 8 pulling every cell over 130 um from an island centre toward it
     - Stage 10 stops: 332 cells pulled, global routing 12 tracks over in the channel east of ``u_acc1`` (the drain's pending registers).
   * - M4
     - ab7bd94
     - M3, with stage 8 pulling the cells over 145 um to 135 um (45 cells), stage 12 pulling again the cells that legal placement put back over 145 um, and the global-route overflow limit at 15 tracks
     - Release 2.1's layout. ``make checks`` on the placement passes (farthest standard cell 144.8 um, utilization 52.68%). Global routing 14 tracks over, detailed routing 0 markers. Stage 12: 452 cells pulled, 10 of them again in a second pass (``u_regs.late_count[2]`` from 157.7 um); flow setup +0.087 ns (func and capture, slow), hold +0.098 ns (shift, fast); flop spread 0.301 ns before the trim, 0.281 ns after. Routed: farthest standard cell 144.9 um, utilization 54.38%. ``make signoff`` on a clean clone of ``ab7bd94`` built the same final DEF and netlist and gave ``SIGNOFF PASS`` at both grades, 30 checks each (``runs/release_2.1.txt``): setup +0.088 ns at 160 MHz and +0.816 ns at 142.9 MHz, hold +0.111 ns, power 52.230 mW at 160 MHz and 47.694 mW at 142.9 MHz; own checks fail ``checks`` and ``utilization`` only (utilization). Own clock report (slow): clk_core insertion 2.251 ns, flop spread 0.281 ns, skew of flops and SRAMs 0.436 ns; ``make sram-lead``: leads 0.073 to 0.257 ns, read paths +0.087 ns or more at 6.25 ns. ``make capture-test`` (work tree): 51,008 bits compared a window, 3,312 masked, 0 mismatches at zero delay and with the slow and fast SDF.
   * - N1
     - (not committed)
     - M4, with up to 8 neighbouring tied SRAM pins within 30 um on one tie cell (stage 1), and hold repair free to use ``sg13g2_dlygate4sd1/2/3_1`` (stages 9, 10, 12)
     - Stage 8's design repair gave 1,640 pins their own tie cell again (RSZ-9912). Stage 9: 634 hold cells inserted (run M4: 2,209 buffers).
   * - N2
     - (not committed)
     - N1, with the kept tie cells and their nets ``dont_touch``
     - Stage 11 stops: 18 rings on tie nets, each where neighbouring pins 0.51 um apart share the net (``net195``: ``A_DIN[19]``, ``A_BIST_DIN[19]``, ``B_BIST_DIN[19]`` of ``u_acc0``).
   * - N3
     - (not committed)
     - N2, with two pins of one tie net 2 um apart or more (1,456 ties merged)
     - Routed, 0 markers. Flow setup +0.207 ns, hold +0.104 ns. Utilization 53.10%.
   * - N4 to N7
     - (not committed)
     - N3 with a 60 um span (1,694 ties merged), then with ``set_opt_config -spend_slack 1``, with ``-area_per_period 0.5``, and with that and 10% slew and load margins at placement
     - Utilization 53.46%, 53.38%, 53.33% and 53.41%; flow setup +0.092 and +0.208 ns on the first two (not read on the others). Stage 6's timing-driven repair added 48,484 um2 with ``-area_per_period`` 0.5 as at the default. None of the settings cuts area beyond the spread of one placement to the next, about 0.3 points; none is kept.
   * - N8
     - (not committed)
     - N4, with each clock gate copy filled from the nearest flops (stage 8), at most 4 within 60 um
     - 1,946 gates (run M4: 2,296). Utilization 52.91%. Flow setup +0.140 ns; flop spread 0.266 ns after the trim.
   * - N
     - b040d78, 94f36fa
     - N8, at most 5 flops a gate copy
     - Release 2.2's layout. 1,843 gates, 329 SRAM tie cells (run M4: 2,023), 1,274 hold cells (run M4: 3,296 buffers). The flow's timer reads at most 113 ps at a gate output at the typical corner (sign-off limit 150 ps at the clock pins). Flow setup +0.267 ns, hold +0.100 ns; flop spread 0.235 ns. Routed utilization 52.86%. ``make own-checks-routed`` passes every step once the scan check follows delay cells (commit 94f36fa: hold repair had sized the ``tst_si`` port buffers of chains 4 to 7 into delay cells, and the check found no successor). Sign-off ``--record`` at both grades: SIGNOFF PASS, 28 checks each (``runs/timing_160/signoff_run_N.txt``): setup +0.267 ns at 160 MHz and +0.995 ns at 142.9 MHz, hold +0.100 ns, power 49.218 mW at 160 MHz and 44.994 mW at 142.9 MHz (``runs/timing_160/power_classes_N.txt``: clock gates 5.003 mW for 6.165, clock tree 14.632 mW for 16.124 on run M3). Own clock report (slow, 160 MHz): clk_core insertion 2.255 ns, skew of flops and SRAMs 0.399 ns (shift), port flops 0.115 ns and SRAMs 0.265 ns from the mean; ``make sram-lead``: leads 0.178 to 0.249 ns, read paths +0.267 ns or more at 6.25 ns.

Clock tree slew aim (probes for run I)
--------------------------------------

Stage 9 alone on run H's placement (``8_detail_place.odb``), clk_core tree in func mode, wires estimated from the placement.
Power is the router's timer at the typical corner with the workload activity of run G's sign-off (clock tree cells that the workload did not name toggle as clk_core); it ranks the variants, it is not sign-off's figure.
Flop spread is over the clk_core flops at the slow corner, the core reset synchronizer (early clock on purpose) and the SRAMs left out.

.. list-table::
   :header-rows: 1

   * - variant
     - tree buffers (``buf_16``)
     - clock tree power
     - total power
     - flop spread
     - func setup, slow, after repair
   * - run H's stage 9 (slew aim from the libraries, 83.6 ps)
     - 1,019 (372)
     - 21.09 mW
     - 48.57 mW
     - 0.374 ns
     - (run H)
   * - ``-max_slew 0.12``
     - 910 (181)
     - 16.24 mW
     - 43.72 mW
     - 0.250 ns
     - +0.227 ns
   * - ``-max_slew 0.15``
     - 884 (145)
     - 15.15 mW
     - 42.61 mW
     - 0.246 ns
     - +0.258 ns
   * - ``-max_slew 0.12`` and ``repair_clock_tree -no_timing -max_skew 0.12``
     - 910 (181)
     - 16.24 mW
     - 43.72 mW
     - 0.250 ns
     - +0.227 ns

``repair_clock_tree`` changed no cell: it takes the skew of the whole clock, 2.54 ns with the controllers' flops on the port net, and found no round that improved it.
Run I takes ``-max_slew 0.15`` (``cts_max_slew``): sign-off limits the slew at clock pins to 150 ps at the typical corner, about 0.75 of the slow corner's.

Sign-off of run L
-----------------

Whole runs on the layout of run L, ``-j 4`` each, side by side, with ``--record`` (``runs/signoff.csv``); summary lines in ``runs/timing_160/signoff_run_L.txt``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``signoff/sundog_ebc_160.toml`` (160 MHz)
     - SIGNOFF PASS, 29 checks (``frozen``, ``rebuilt``, ``levels``, ``faults`` not applicable; ``record`` wrote 17 figures)
     - setup +0.132 ns, hold +0.080 ns, power 50.461 mW (limit 56 mW), 27,404 synthesized cells, 4,615 s
   * - ``signoff/sundog_ebc.toml`` (142.9 MHz)
     - SIGNOFF PASS, 29 checks (the same)
     - setup +0.860 ns, hold +0.080 ns, power 46.111 mW (goal 50 mW), 4,786 s

Power by class (``scripts/power_classes.py``, ``runs/timing_160/power_classes.txt``): the clock tree draws 15.279 mW at 142.9 MHz against run G's 22.325 mW; SRAMs, flops, clock gates and logic are within 0.07 mW of run G's.

Sign-off of run G
-----------------

Whole runs on the layout of run G (release 1.2's island table), ``-j 4`` each, at commit ``09590f8``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
     - failed
   * - ``signoff/sundog_ebc.toml`` (142.9 MHz)
     - FAIL, 28 passed
     - setup +0.843 ns, hold +0.088 ns, power 53.103 mW, 27,404 synthesized cells
     - ``goals``: power 53.103 mW against the project's 50 mW; ``record``: figures differ from release 1.3's ``runs/signoff.csv`` (a new layout)
   * - ``signoff/sundog_ebc_160.toml`` (160 MHz)
     - FAIL, 26 passed
     - setup +0.115 ns, hold +0.088 ns
     - ``power``: the workload ran at 6.998 ns, not 6.25 ns (the configuration now passes the period; not run again), hence ``ir`` and ``goals``; ``record``

``slack``, ``clocks``, ``electrical``, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``crossings``, ``exceptions``, ``sdc`` and ``bench`` pass in both. The power goal at 142.9 MHz is missed by 3.1 mW: no recovery has been made (GR-4 open).

Spare-island reach on the release 2.0 layouts
---------------------------------------------

``make checks`` (``scripts/check_spares.tcl``) fails on the placed and on the routed database of run G: 6 standard cells lie over 150 um from the nearest island, 159.5 um at most (``rebuffer4236`` at 158.88, 612.36 um; repair buffers in the channel between ``u_acc1`` and ``u_acc2``; a gate copy at the north edge). The island table is release 1.2's, chosen on release 1.1's cells. ``tools/spare_islands.py`` was run again, placement and the check each time:

.. list-table::
   :header-rows: 1

   * - layouts given to the generator
     - generator reach
     - islands
     - placed layout, largest reach
   * - release 1.2's and run G's routed DEFs
     - 145 um
     - 84
     - 152.3 um, 1 cell over; the full flow stopped at global route with 13 tracks of overflow by the ``lnk_o`` pins
   * - the same and that placed layout
     - 145 um
     - 84
     - 161.1 um, 12 cells over
   * - release 1.2's and run G's routed DEFs
     - 135 um
     - 98 (spare area 2.71%)
     - 155.1 um, 4 cells over

The islands move the cells they displace, so the table does not converge in one step. A fourth table, chosen with generator reach 135 um on release 1.2's and run G's routed DEFs and the placement of the third, gives 103 islands and passes on its own placement: 147.7 um at most (run H).

Open
----

- Earlier open items closed on run L: the core reset's recovery at 6.25 ns (run D) meets with the synchronizer's last stage on an early clock one level above its leaf (sign-off ``slack`` passes, 63 of 63); clock slew on ``u_xdet``'s gate copies (run A) passes sign-off ``clocks`` (27 of 27); the flop spread is 0.232 ns (stage 12's trim).
- The stage 12 trim works on stage 11's extracted wires and changes each driver one size at most; the spread after it is measured, not aimed at: 0.232 ns on run L against the trim's 0.235 ns.
- The spare-reach pull moves cells over 140 um from an island centre; on run L 37 cells moved, the farthest standard cell after it lies 148.5 um from an island centre.
