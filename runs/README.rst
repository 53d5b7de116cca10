Runs
====

Each row is one run of the flow that decided something. Slack is the worst setup slack of func mode at the slow corner unless the row says otherwise, in ns; hold is the worst hold slack over the modes at the fast corner. Area is the standard-cell area without fill, in um2. A dash means the stage did not produce the figure.

In these records ``$PNR`` is the router's command as ``tools/tools.sh`` sets it. Make targets carry their current names.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first placement, LANES 4
     - 91f1719
     - detailed placement
     - +0.303
     - 0
     - -
     - -
     - -
     - 669,635 (after scan)
     - ``place_timing.txt`` (that commit)
   * - placement, LANES 2
     - 8e6931d
     - detailed placement
     - -0.055 (reset recovery)
     - -
     - -
     - -
     - -
     - 729,759
     - README, size table
   * - first clock tree
     - 02cf7e4
     - clock tree
     - +0.445
     - 0
     - +0.100
     - -
     - -
     - -
     - ``cts_timing.txt``
   * - first global route
     - 58f8851
     - global route, stopped
     - -
     - -
     - -
     - 23,873
     - -
     - -
     - ``route.rst``
   * - floorplan rework
     - 743dfb1
     - global route, stopped
     - +0.601 (after the clock tree)
     - 0
     - +0.100
     - 7
     - -
     - -
     - ``floorplan_rework.rst``
   * - first full pass
     - 3e313de
     - GDS, whole sign-off
     - -0.022 (sign-off, func and capture)
     - -0.022
     - -0.013 (shift)
     - 7 after repair on global routes
     - 0 router markers
     - 815,497
     - ``first_full_pass.rst``
   * - first full pass, flow fixes
     - 881eac1
     - GDS, whole sign-off with ``--record``
     - -0.082 (sign-off, func and capture)
     - -0.167
     - +0.043
     - 7 after repair on global routes
     - 0 router markers; DRC and LVS clean
     - 812,044
     - ``first_full_pass.rst``
   * - full pass at RTL freeze
     - 26d02c8
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +0.390 (sign-off)
     - 0
     - +0.110
     - 1 at global route
     - 0 router markers; DRC and LVS clean
     - 830,270
     - ``rtl_freeze_pass.rst``
   * - bench with minimum resets and request-meeting trials
     - fd73bf2
     - whole sign-off with ``--record`` on the layout of ``13d6378`` (as ``26d02c8``): SIGNOFF PASS
     - +0.390 (sign-off)
     - 0
     - +0.110
     - -
     - 0 router markers; DRC and LVS clean
     - 830,270
     - ``signoff_fd73bf2.txt``
   * - release from a clean clone
     - edf14c5
     - ``make signoff``: every stage to GDS, hand-off views, own checks (scan, clocks, utilization, flush 16 of 16, four-state 8 of 8), ``signoff run --release``: SIGNOFF PASS, record 19 of 19, 962 s
     - +0.390 (sign-off)
     - 0
     - +0.110
     - -
     - 0 router markers; DRC and LVS clean
     - 830,270
     - ``release_edf14c5.txt``
   * - bench with the counter-write trials
     - 5b9acf5
     - whole sign-off with ``--record`` on the layout of ``13d6378``: SIGNOFF PASS
     - +0.390 (sign-off)
     - 0
     - +0.110
     - -
     - 0 router markers; DRC and LVS clean
     - 830,270
     - ``signoff_5b9acf5.txt``
   * - release from a clean clone
     - e9014bf
     - ``make signoff`` as above: SIGNOFF PASS, record 19 of 19, 1,012 s
     - +0.390 (sign-off)
     - 0
     - +0.110
     - -
     - 0 router markers; DRC and LVS clean
     - 830,270
     - ``release_e9014bf.txt``
   * - crossing exceptions scoped to their endpoints
     - 4023281
     - whole sign-off (``build/signoff/r1``): 29 checks pass, ``record`` fails on the figures that the new constraints and netlist change (exceptions 66, excepted endpoints 38,322, timed endpoints 52,727, cell area, wire length)
     - +0.392 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean
     - 810,487
     - ``exceptions.rst``
   * - hand-off review: stage 12 balance on both corners, stage 14 constraints on routed arrivals, own checks on ``final.odb``
     - b3ce13f, signed off at c3c6981
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 checks; own checks, exceptions, closure report pass
     - +0.392 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean
     - 810,487
     - ``signoff_c3c6981.txt``, ``closure_slow.txt``, ``closure_fast.txt``, ``clocks_routed_*.txt``, ``handoff_constraints.rst``
   * - release 1.0 from a clean clone
     - fb13d8a (v1.0)
     - ``make signoff``: every stage to GDS, hand-off views, own checks (scan, clocks, utilization, flush 16 of 16, four-state 8 of 8, exceptions, closure report, census, LEF pins, view list, timed controllers 2 of 2), ``signoff run --release``: SIGNOFF PASS, 30 checks, record 19 of 19; current density pass; 2,132 s. ``.ci/run`` on another clean clone: EXIT 0, 750 s
     - +0.392 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean
     - 810,487
     - ``release_v1.0.txt``
   * - capture test and extra DRC rules on the release layout
     - fb13d8a layout (as b3ce13f)
     - ``make capture-test``: 3 passed, 0 mismatches, 1,422 s; ``signoff run signoff/drc_extra.toml --only drc``: PASS, 0 markers, 5,616 s
     - -
     - -
     - -
     - -
     - 0 markers with the extra rules
     - -
     - ``capture_test.rst``, ``drc_extra.rst``
   * - clock gates, first tree: copies in stage 9, clock pins raised one level after the tree
     - 80a9864
     - clock tree
     - -4.604
     - -
     - +0.034
     - -
     - -
     - -
     - ``clock_gating.rst`` (run 1)
   * - gate copies in stage 8 within 60 um, the builder balancing the gated branches
     - 20095b7
     - clock tree; ``make clock-report`` passes at every corner
     - +0.762
     - 0
     - +0.100
     - -
     - -
     - -
     - ``clock_gating.rst`` (run 2)
   * - gate copies of 8 flops within 150 um
     - eec70c9 to 02b890d
     - whole sign-off: 27 checks pass; ``parasitics`` (one net) and ``clocks`` (229 ps of clock slew at the typical corner) fail; 42.97 mW
     - +0.463 (sign-off)
     - 0
     - +0.110
     - 1
     - 0 router markers; DRC and LVS clean
     - 761,260
     - ``clock_gating.rst`` (run 3)
   * - gate copies of 4 flops within 60 um, pins at release 1.0's
     - ce5dc3e
     - routed; ``make clock-report-routed`` fails at the slow corner (skew 0.604 ns, port register 0.379 ns from the mean, the early-clocked ``u_rst_core.sync_stage2``); 49.73 mW (sign-off ``power``)
     - +0.307 (stage 12)
     - 0
     - +0.104
     - -
     - 0 router markers
     - -
     - ``clock_gating.rst``
   * - release 1.1 layout: gate copies of 4 flops within 60 um, early reset clock 2 levels up
     - f0df0c5
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 checks, 49.68 mW; own checks pass (clock reports at three corners, utilization 51.63%, flush 16 of 16, four-state 8 of 8, exceptions, closure report, census, LEF against the DEF and against release 1.0's pins, view list, timed controllers 2 of 2); capture test 0 mismatches
     - +0.203 (sign-off)
     - 0
     - +0.095
     - -
     - 0 router markers; DRC and LVS clean
     - 803,476
     - ``signoff_f0df0c5.txt``, ``power.rst``, ``clock_gating.rst``, ``clocks_routed_*.txt``, ``clocks_cts_*.txt``, ``closure_*.txt``, ``capture_test.rst``, ``timed_occ.rst``, ``correlation.rst``
   * - release 1.1 from a clean clone
     - 474908f (836c2df before it)
     - ``make signoff``: EXIT 0 in 3,555 s, SIGNOFF PASS, 30 checks, record 19 of 19, own checks and current density pass; on ``836c2df`` EXIT 0 in 2,964 s, SIGNOFF PASS, 30 checks, record 19 of 19. ``.ci/run``: EXIT 0 in 1,188 s on ``474908f``; on ``836c2df`` ``equiv-placed`` gave no answer (1,910 registers behind gate copies unpaired), on ``4255ffa`` the early sign-off of the synthesized netlist failed on two ``tst_so`` bounds
     - +0.203 (sign-off)
     - 0
     - +0.095
     - -
     - 0 router markers; DRC and LVS clean
     - 803,476
     - ``release_1.1.txt``, ``release_1.1_836c2df.txt``
   * - first layout with spare islands (first table)
     - 7d0a1ee
     - whole sign-off: 28 checks pass; ``clocks`` fails (202 ps of clock slew at ``u_regs.ack_err``, its gate 378 um away after ``improve_placement``); ``record`` fails on the new figures; 52.80 mW
     - +0.253 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean
     - 825,700
     - ``power.rst``, ``spares.rst``
   * - gates held during ``improve_placement``
     - 700169a
     - sign-off ``power``, ``clocks``, ``slack``: 48.57 mW, clocks pass; 5 cells over 150 um from an island (``make check-spares``)
     - +0.240 (sign-off)
     - 0
     - +0.094
     - -
     - 0 router markers
     - -
     - ``correlation.rst`` (its layout), ``spares.rst``
   * - release 1.2 layout: islands over two layouts, junction check in stage 12
     - c0a9ab9
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 checks, 49.30 mW; own checks pass but the routed clock report's ``clk_link`` reference line at the fast corner; capture test 0 mismatches; timed controllers 2 of 2, failing inputs 4 of 4; density rules fail as on release 1.0 (no fill)
     - +0.526 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean
     - 819,628
     - ``signoff_c0a9ab9.txt``, ``power.rst``, ``census.rst``, ``spares.rst``, ``clocks_routed_*.txt``, ``clocks_cts_*.txt``, ``timed_occ.rst``, ``density.rst``, ``reference_registers_1.2.rst``, ``handoff_diff_1.1_1.2.txt``, ``rv3_extraction.rst``
   * - release 1.2 from a clean clone
     - b924dcb
     - ``make signoff``: EXIT 2 in 3,619 s; own checks pass but the routed clock report's ``clk_link`` reference line at the fast corner; SIGNOFF PASS, 30 checks, record 19 of 19; current density pass; same ``final.def`` and ``final.v`` as ``c0a9ab9``. ``.ci/run`` on ``124a798``: EXIT 0 in 1,254 s
     - +0.526 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean; extra DRC rules clean (``drc_extra.rst``)
     - 819,628
     - ``release_1.2.txt``
   * - release 1.3 layout: change C-1 by stage ``13_1_revision`` on release 1.2's base (54 spare cells, 109 nets routed again)
     - 0f47f62
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks (``frozen`` among them: 0 cells added, removed, resized or moved, base layers unchanged), 49.30 mW; own checks pass but the routed clock report's ``clk_link`` reference line at the fast corner; base-layer XOR pass; ``equiv-revision`` EQUIVALENT; C-1 test 0 errors on RTL and routed netlist, slow and fast; capture test 0 mismatches; timed controllers 2 of 2, failing inputs 4 of 4; density rules fail as on release 1.2
     - +0.165 (sign-off; flow +0.093 on the same path)
     - 0
     - +0.111
     - -
     - 0 router markers, 0 antenna violations; DRC and LVS clean
     - 819,628
     - ``signoff_0f47f62.txt``, ``base_layers.txt``, ``handoff_diff_1.2_1.3.txt``, ``clocks_routed_*.txt``, ``capture_test.rst``, ``timed_occ.rst``, ``density.rst``
   * - release 1.3 from a clean clone
     - 5b10c08
     - ``make signoff``: EXIT 2 in 5,217 s; own checks pass but the routed clock report's ``clk_link`` reference line at the fast corner; revision checks pass; SIGNOFF PASS, 31 checks, frozen and record 19 of 19; current density pass; same ``final.def`` and ``final.v`` as ``0f47f62``. ``.ci/run`` on ``5b10c08``: EXIT 0 in 1,192 s
     - +0.165 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean; extra DRC rules clean (``drc_extra.rst``)
     - 819,628
     - ``release_1.3.txt``
   * - release 1.3.1 from a clean clone: hand-off constraints one file a mode and corner, the layout of release 1.3
     - 72d10be
     - ``make signoff``: EXIT 0 in 4,681 s; every own check passes (routed clock report at three corners, each corner's files; the wrong corner's files fail); SIGNOFF PASS, 31 checks, frozen and record 19 of 19; current density pass; ``make check-release-layout``: DEF, netlist and LEF equal to release 1.3's by SHA-256, GDS equal on every layer by XOR; reference deviation at most 10.9 ps. ``.ci/run`` on ``72d10be``: EXIT 0 in 1,055 s
     - +0.165 (sign-off)
     - 0
     - +0.111
     - -
     - 0 router markers; DRC and LVS clean
     - 819,628
     - ``release_1.3.1.txt``, ``release_1.3.1_layout.txt``, ``reference_deviation_1.3.1.txt``, ``handoff_diff_1.3_1.3.1.txt``
   * - layouts toward the 160 MHz grade, runs A to E (``timing_160/layout_runs.rst``)
     - 03118a4 to 5bf952a
     - A: routed, sign-off at 6.25 ns setup +0.186, hold +0.111, clocks fail (clock slew 222 ps on a gate copy); B: tap balance, flop spread 0.318 ns; C: ring on a spare tie net; D: stage 12 ends at -0.026 ns (core reset recovery); E: synchronizer at the die middle, capture -0.071 ns, reverted
     - A: +0.186 (sign-off, 6.25 ns); D: -0.026 (flow, 6.25 ns)
     - -
     - A: +0.111
     - 0
     - A: 0 router markers
     - -
     - ``timing_160/layout_runs.rst``, ``timing_160/causes.rst``, ``correlation.rst``
   * - layouts of releases 2.1 and 2.2, runs M to N (``timing_160/layout_runs.rst``)
     - 23c3d4d to 94f36fa
     - M4 (release 2.1): routed, utilization 54.38%, own utilization checks fail; N1 to N8: trials of SRAM tie sharing, delay cells in hold repair and filled clock gate copies; N (release 2.2): routed, utilization 52.86%, every own check passes, sign-off PASS at both grades
     - M4: +0.088 (sign-off, 6.25 ns); N: +0.267 (sign-off, 6.25 ns)
     - N: 0
     - M4: +0.111; N: +0.100
     - M4: 14 tracks; N: 3 tracks
     - 0 router markers; N: extra DRC rules clean (``drc_extra.rst``)
     - M4: 887,320; N: 841,080
     - ``timing_160/layout_runs.rst``, ``timing_160/signoff_run_N.txt``, ``timing_160/power_classes_N.txt``
   * - release 2.2 from a clean clone: layout run N
     - 38ee536
     - ``make signoff``: EXIT 0 in 2,843 s; every own check passes; SIGNOFF PASS at 160 MHz and 142.9 MHz, 30 checks each, record 19 of 19; current density pass; ``make correlate`` 30 of 30 within 0.001 ns
     - +0.267 (sign-off, 6.25 ns); +0.995 (6.998 ns)
     - 0
     - +0.100
     - 3 tracks
     - 0 router markers; DRC and LVS clean
     - 841,080
     - ``release_2.2.txt``, ``timing_160/correlate_run_N.txt``, ``timing_160/reference_deviation_run_N.txt``

Closure by class
----------------

``make closure-report`` lists the 10 worst setup paths of each mode at the slow corner and the 10 worst hold paths at the fast corner, each with its class, and the worst slack of each bounded path group (``closure_slow.txt``, ``closure_fast.txt``). It times on the flow's timer with the routed SPEF, which reads func setup 0.08 to 0.17 ns worse than sign-off on these layouts. The rows below are the classes that the constraint changes of ``debc910`` moved, between the layout of ``dffec02`` (constraints clock to clock) and the layout of ``b3ce13f``.

.. list-table::
   :header-rows: 1

   * - class
     - before (``dffec02``)
     - after (``b3ce13f``)
     - cause
     - fix
   * - crossing bound
     - Gray pointers +5.35 ns at 8.0 ns; acknowledge and answer +16.64 ns at 20 ns
     - Gray pointers +6.07 ns, acknowledge and answer +4.29 ns, all at 6.998 ns
     - every crossing bounded by the shorter period of its pair (LR-1)
     - none needed: the bounds hold with over 4 ns to spare
   * - reset
     - shift: ``rst_n`` into every clear +33.93 ns at 40 ns; controllers' reset synchronizers not timed
     - shift: ``rst_n`` into every clear +1.05 ns at 6.998 ns, the worst shift setup path; controllers +6.48 ns
     - ``rst_n`` bounded at the shortest capturing period in shift and capture (LR-5)
     - none needed
   * - scan shift
     - ``tst_scan_en`` not timed in any mode
     - shift: setup +23.25 ns, hold +0.885 ns to the ``SCE`` pins and +0.180 ns to the SRAM enables; capture +22.52 ns at 40 ns
     - the port timed in shift and bounded in capture (LR-4)
     - stage 12 repairs the shift hold of the new paths with the other hold misses
   * - logic, func and capture setup
     - worst +0.314 ns, ``u_xdet`` divider (sign-off +0.390 ns)
     - worst +0.222 ns, ``u_engine.u_sched.frame_pos`` into ``u_drain.level`` (sign-off +0.392 ns)
     - synthesis reads ``func.sdc``; the new crossing bounds gave another netlist, with one threshold write net left on a small buffer at placement
     - stage 8 sizes such buffers up (``4023281``); the sign-off margin of +0.390 ns is kept
