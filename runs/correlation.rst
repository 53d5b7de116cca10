Setup correlation of the flow's timer with sign-off
===================================================

The flow's timer (``make closure-report``, stage 12's scenes) read func setup 0.08 to 0.17 ns worse
than sign-off on the release layout: +0.222 ns against +0.392 ns, slow corner. This record finds the
cause, changes the flow's setting that causes most of it, and gives the rest with figures.

Database and runs
-----------------

- Layout: the release layout, built by ``make gds`` at commit ``b3ce13f`` (``final.odb``,
  ``final_slow.spef`` of stage 14, copied unchanged into the work folder's ``build/pnr``).
- Sign-off: the run ``signoff run signoff/sundog_ebc.toml --record --out build/signoff/final -j 8``
  at commit ``c3c6981`` on that layout. Its timing figures of each mode at ``slow_1p08V_125C``
  (``timing/MODE/slow_1p08V_125C/sta.tsv``) and its SPEF (``parasitics/slow_1p08V_125C.spef``) were
  copied into the work folder's ``build/signoff/final``. The DEF that sign-off read differs from
  ``final.def`` in the member order of the ``GROUPS`` section only.
- Sign-off times each mode in its own session: the platform's standard-cell Liberty
  (``sg13g2_stdcell_slow_1p08V_125C.lib`` of the ORFS platform, revision 0.1.3) and the kit's SRAM
  Liberty; its own extraction with the kit's pattern rules and the technology LEF's via resistance
  (20 ohm a via), C_UNIT 1.12 PF; the mode's SDC, with its derates (0.95 early, 1.05 late, cells and
  nets); clocks propagated; on-chip variation; CRPR on.
- The flow's timer, as ``scripts/report_closure.tcl`` sets it up: the kit's standard-cell Liberty
  (``libs.ref``, revision 0.1.4) and SRAM Liberty; stage 14's SPEF (the kit's pattern rules, C_UNIT
  1.12 PF); the three modes as scenes of one session, the SPEF read before each SDC; clocks
  propagated; the same SDC derates; CRPR on.

Commands, from the work tree's root (``flow/correlate.mk``; at the time of these runs the Makefile did not include it yet,
hence the ``-f`` options; it does now):

.. code-block:: sh

   # before the fix, commit 2ba1cd9: the kit's Liberty in every run
   make -f Makefile -f flow/correlate.mk correlate-experiments \
       CORRELATE_REPORTS=build/pnr/reports/before CORRELATE_BASE_SETTINGS=CORRELATE_LIBERTY=kit
   # after the fix, commit 2ba1cd9: the Liberty of flow/settings.tcl
   make -f Makefile -f flow/correlate.mk correlate-experiments CORRELATE_REPORTS=build/pnr/reports/after
   # the check, commit f0bce57
   make -f Makefile -f flow/correlate.mk correlate
   # parasitics side by side, commit 26a07e3
   python3 scripts/correlate_spef.py build/pnr/final_slow.spef build/signoff/final/parasitics/slow_1p08V_125C.spef

``scripts/correlate_setup.tcl`` lists the 10 worst setup endpoints of each mode (every max check:
setup, recovery, output) with one setting changed by a ``CORRELATE_*`` variable;
``scripts/correlate_setup.py`` looks each endpoint up in sign-off's figures and prints flow, sign-off
and the difference, flow less sign-off. ``correlate-experiments`` times the endpoints of the run
``base`` in every other run, so that each setting is read on the same 10 paths. Each run of the
timer takes about 22 s with 4 threads.

The check fails on a missing input and on an endpoint it cannot find (each seen once):

- ``make ... correlate CORRELATE_SIGNOFF=build/signoff/none``: "missing sign-off figures
  build/signoff/none/timing/func/slow_1p08V_125C/sta.tsv", exit 2.
- sign-off figures without the lines of ``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``: "mode func:
  endpoint ... not in sign-off's figures", exit 1.
- sign-off figures cut short: "no end line; the sign-off run did not finish this file", exit 1.
- the flow's table less one row: "mode func has 9 rows, not 10", exit 1.
- a report folder that the timer did not write into: "missing flow table
  build/pnr/reports/after/correlate_base.txt", exit 2 (the make target as of ``f0bce57``, which did
  not pass the folder to the timer; fixed in ``338ee9f``).
- ``make correlate`` fails after the fix too, on the parasitics part below (15 of 30 endpoints
  over 20 ps), as it should.

Before: the kit's Liberty
-------------------------

Setup slack in ns, slow corner; difference is flow less sign-off. Capture reads as func within
0.001 ns.

Mode func (run ``base`` of ``build/pnr/reports/before``):

==  ===============================================  =====  =====  ========  ==========
#   endpoint                                         check  flow   sign-off  difference
==  ===============================================  =====  =====  ========  ==========
1   ``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``   setup  0.222  0.408     -0.186
2   ``u_engine.u_drain.level[10][7]$_DFFE_PP0P_/D``  setup  0.222  0.405     -0.182
3   ``u_xdet.div_rem[4]$_DFF_PP0_/D``                setup  0.235  0.394     -0.158
4   ``u_xdet.div_rem[6]$_DFF_PP0_/D``                setup  0.245  0.392     -0.146
5   ``u_xdet.div_rem[20]$_DFF_PP0_/D``               setup  0.251  0.598     -0.347
6   ``u_engine.u_drain.level[2][7]$_DFFE_PP0P_/D``   setup  0.253  0.434     -0.181
7   ``u_engine.u_drain.level[6][7]$_DFFE_PP0P_/D``   setup  0.259  0.438     -0.179
8   ``u_engine.u_drain.level[14][7]$_DFFE_PP0P_/D``  setup  0.264  0.448     -0.184
9   ``u_xdet.div_quotient[44]$_DFF_PP0_/D``          setup  0.327  0.562     -0.235
10  ``u_engine.u_drain.level[6][4]$_DFFE_PP0P_/D``   setup  0.332  0.510     -0.178
==  ===============================================  =====  =====  ========  ==========

Mode capture:

==  ===============================================  =====  =====  ========  ==========
#   endpoint                                         check  flow   sign-off  difference
==  ===============================================  =====  =====  ========  ==========
1   ``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``   setup  0.222  0.408     -0.186
2   ``u_engine.u_drain.level[10][7]$_DFFE_PP0P_/D``  setup  0.222  0.405     -0.182
3   ``u_xdet.div_rem[4]$_DFF_PP0_/D``                setup  0.235  0.394     -0.158
4   ``u_xdet.div_rem[6]$_DFF_PP0_/D``                setup  0.245  0.392     -0.146
5   ``u_xdet.div_rem[20]$_DFF_PP0_/D``               setup  0.251  0.598     -0.347
6   ``u_engine.u_drain.level[2][7]$_DFFE_PP0P_/D``   setup  0.253  0.433     -0.181
7   ``u_engine.u_drain.level[6][7]$_DFFE_PP0P_/D``   setup  0.259  0.438     -0.180
8   ``u_engine.u_drain.level[14][7]$_DFFE_PP0P_/D``  setup  0.264  0.448     -0.184
9   ``u_xdet.div_quotient[44]$_DFF_PP0_/D``          setup  0.327  0.562     -0.235
10  ``u_engine.u_drain.level[6][4]$_DFFE_PP0P_/D``   setup  0.332  0.510     -0.178
==  ===============================================  =====  =====  ========  ==========

Mode shift:

==  =========================================================  ========  =====  ========  ==========
#   endpoint                                                   check     flow   sign-off  difference
==  =========================================================  ========  =====  ========  ==========
1   ``u_regs.ack_err$_DFFE_PP0P_/RESET_B``                     recovery  1.054  1.104     -0.051
2   ``gen_slice[14].u_slice.staging[13]$_DFFE_PP0P_/RESET_B``  recovery  1.540  1.605     -0.066
3   ``gen_slice[14].u_slice.den[9]$_DFFE_PP0P_/RESET_B``       recovery  1.540  1.605     -0.065
4   ``gen_slice[14].u_slice.thresh[15]$_DFFE_PP0P_/RESET_B``   recovery  1.540  1.606     -0.066
5   ``gen_slice[14].u_slice.den[10]$_DFFE_PP0P_/RESET_B``      recovery  1.540  1.606     -0.065
6   ``gen_slice[14].u_slice.den[15]$_DFFE_PP0P_/RESET_B``      recovery  1.540  1.606     -0.066
7   ``gen_slice[14].u_slice.den[13]$_DFFE_PP0P_/RESET_B``      recovery  1.540  1.607     -0.067
8   ``gen_slice[14].u_slice.den[14]$_DFFE_PP0P_/RESET_B``      recovery  1.554  1.614     -0.060
9   ``gen_slice[14].u_slice.thresh[1]$_DFFE_PP0P_/RESET_B``    recovery  1.555  1.615     -0.060
10  ``gen_slice[14].u_slice.num[13]$_DFFE_PP0P_/RESET_B``      recovery  1.557  1.616     -0.059
==  =========================================================  ========  =====  ========  ==========


Experiments: one setting at a time
----------------------------------

Each run changes one setting of the flow's timer, on the 10 endpoints of each mode in the tables
above (``make correlate-experiments`` before the fix). Change is the slack against the run ``base``;
difference is flow less sign-off; within counts the endpoints within 0.020 ns of sign-off, of 10.
Capture reads as func within 0.001 ns.

=========================  ==============================================  ================  ================  ======  ================  ================  ======
run                        setting changed                                 func change       func difference   within  shift change      shift difference  within
=========================  ==============================================  ================  ================  ======  ================  ================  ======
``liberty_platform``       standard-cell Liberty: the platform's           +0.120 to +0.252  -0.095 to -0.020  1       +0.046 to +0.049  -0.020 to -0.001  10
``spef_signoff``           SPEF: sign-off's                                +0.017 to +0.094  -0.253 to -0.121  0       -0.001 to +0.019  -0.052 to -0.048  0
``spef_cut_lef``           SPEF: the flow's, vias at the LEF's resistance  -0.041 to -0.003  -0.350 to -0.187  0       -0.052 to -0.039  -0.106 to -0.100  0
``crpr_off``               CRPR off                                        -0.158 to -0.113  -0.482 to -0.260  0       +0.000 to +0.000  -0.067 to -0.051  0
``clock_derate_off``       clock cells and nets not derated                +0.061 to +0.101  -0.265 to -0.047  0       +0.000 to +0.000  -0.067 to -0.051  0
``order_sdc``              SDC read before the SPEF                        +0.000 to +0.000  -0.347 to -0.146  0       +0.000 to +0.000  -0.067 to -0.051  0
``analysis_ocv``           analysis type on-chip variation                 +0.000 to +0.000  -0.347 to -0.146  0       +0.000 to +0.000  -0.067 to -0.051  0
``platform_spef_signoff``  platform's Liberty and sign-off's SPEF          +0.147 to +0.347  -0.002 to -0.000  10      +0.049 to +0.067  -0.001 to -0.000  10
=========================  ==============================================  ================  ================  ======  ================  ================  ======


- Liberty. Alone it moves func by +0.120 to +0.252 ns and shift by +0.046 to +0.049 ns, toward
  sign-off: it is the cause of most of the difference. The kit's file (revision 0.1.4) and the
  platform's (revision 0.1.3) have other delay and check tables for 10 cells: ``sg13g2_a21oi_1``,
  ``sg13g2_a21oi_2``, ``sg13g2_a22oi_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_2``,
  ``sg13g2_o21ai_1``, ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``, ``sg13g2_sdfrbp_1`` and
  ``sg13g2_sdfrbp_2``. The worst func paths run through ``sg13g2_a22oi_1``, ``sg13g2_nand4_1`` and
  ``sg13g2_o21ai_1`` (sign-off's setup report, ``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``).
- Parasitics. Sign-off's SPEF alone moves func by +0.017 to +0.094 ns; with both the platform's
  Liberty and sign-off's SPEF every endpoint of the three modes is within 0.002 ns of sign-off. The
  two extractions differ (``scripts/correlate_spef.py``, slow corner, both at C_UNIT 1.12 PF):

  ====================================  ============  ===============  ==========================
  figure                                flow's SPEF   sign-off's SPEF  flow's, vias at LEF values
  ====================================  ============  ===============  ==========================
  capacitance, all nets                 763.0 pF      745.0 pF         763.0 pF
  resistance, all resistors             2.621 Mohm    9.019 Mohm       8.977 Mohm
  via resistance, Via1 to Via4          2.0 ohm       20 ohm           20 ohm
  net capacitance 1 to 5 fF, median     1.079         1                1.079
  net capacitance 5 to 20 fF, median    1.038         1                1.038
  net capacitance over 20 fF, median    1.009         1                1.009
  ====================================  ============  ===============  ==========================

  Net capacitance is each net's against sign-off's, nets of 1 fF or more at sign-off.

  The flow's extraction (laypnr's ``extract_parasitics``) gives short nets 4 to 8 % more
  capacitance than sign-off's; the capacitance scale is the same (``eco_cap_scale`` slow 1.12,
  sign-off's C_UNIT 1.12), so ``eco_cap_scale`` is not the cause. The vias are 2 ohm where the
  technology LEF gives 20: the platform's wire values (``setRC.tcl``, sourced by stages 6 to 14)
  set the cut layers of the database to their estimate values, and ``final.odb`` keeps them
  (``scripts/correlate_extract.tcl`` prints them: Via1 to Via4 2.0 ohm, TopVia1 0.4, TopVia2
  0.22). Setting the LEF's values brings the resistance within 0.5 % of sign-off's but reads a
  further 0.003 to 0.041 ns less func slack (run ``spef_cut_lef``): the low via resistance hides
  part of the extra capacitance. The two errors offset each other in part; they are not one
  setting, and neither alone brings the paths nearer.
- CRPR. Both timers remove it (sign-off's setup report shows the credit, 0.089 ns on
  ``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``). Off, the flow reads 0.113 to 0.158 ns less.
  Not a cause.
- Derates. Both apply the SDC's derates (``flow/sdc/electrical.tcl``) to clock and data paths;
  in sign-off's setup report each early clock stage is 0.905 of the late one (0.95 / 1.05). Taking
  them off the clock network moves func by +0.061 to +0.101 ns but leaves every path over 20 ps from sign-off. Not a
  cause.
- Reference registers of the port budgets (``at_mean_arrival``). Reading the SDC before the SPEF
  moves none of the 30 endpoints, the shift paths from the port ``rst_n`` among them. Not a cause on
  these paths.
- Analysis type. Setting on-chip variation after the SDC moves no endpoint. Not a cause.
- Propagated clocks: both set ``set_propagated_clock`` after the SDC, sign-off on every clock that
  is not virtual, the flow on all clocks. Not varied here.
- Libraries and corners in one session: the closure report's session loads the slow corner only, as
  sign-off's does; its three modes as scenes of one session read within 0.002 ns of sign-off's
  one-mode sessions once Liberty and SPEF are the same (run ``platform_spef_signoff``). Stage 12's
  session, with the slow and fast corners together, was not timed here.

Fix
---

``flow/settings.tcl`` takes the standard-cell Liberty of every corner from the platform, as the
technology and cell LEF already are (commits ``f0bce57``, comment ``6112a1e``). The SRAM Liberty
stays the kit's, as in sign-off.

What the change reaches, not run here:

- Every stage that reads ``slow_libs``, ``fast_libs`` or ``typ_libs``: placement (6 to 8), the
  clock tree (9), global and detailed routing (10, 11), the ECO (12), the final views (14), the
  hand-off SDF and timing models, the closure, clock and exception reports and the capture masks.
  Synthesis (``tools/tools.mk``) still reads the kit's Liberty.
- Stage 12 repairs other paths. On the release layout it read func setup +0.122 ns before its
  repair (its report of ``b3ce13f``), under its 0.2 ns margin, so it ran setup repair; with the
  platform's Liberty the worst func paths read 0.120 to 0.252 ns more, so on this layout the setup
  repair would likely not run. Hold repair at the fast corner also reads other tables. The whole
  flow was not run with the change.
- ``eco_setup_margin`` (0.2 ns) was set to cover the flow's miscorrelation; it is unchanged.

After: the platform's Liberty
-----------------------------

The 10 worst endpoints of each mode as the flow's timer reads them after the fix (run ``base`` of
``build/pnr/reports/after``, the same figures as ``make correlate`` at ``f0bce57``). The last column
is the flow's timer with sign-off's SPEF (run ``spef_signoff`` of the same folder): every remaining
difference is the parasitics'.

Mode func:

==  ===============================================  =====  =====  ========  ==========  =========================
#   endpoint                                         check  flow   sign-off  difference  difference, sign-off SPEF
==  ===============================================  =====  =====  ========  ==========  =========================
1   ``u_xdet.div_rem[6]$_DFF_PP0_/D``                setup  0.365  0.392     -0.027      -0.000
2   ``u_engine.u_drain.level[10][7]$_DFFE_PP0P_/D``  setup  0.370  0.405     -0.034      -0.002
3   ``u_xdet.div_rem[4]$_DFF_PP0_/D``                setup  0.372  0.394     -0.021      -0.001
4   ``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``   setup  0.379  0.408     -0.029      -0.001
5   ``u_engine.u_drain.level[2][7]$_DFFE_PP0P_/D``   setup  0.401  0.434     -0.033      -0.001
6   ``u_engine.u_drain.level[6][7]$_DFFE_PP0P_/D``   setup  0.406  0.438     -0.032      -0.001
7   ``u_engine.u_drain.level[14][7]$_DFFE_PP0P_/D``  setup  0.412  0.448     -0.036      -0.001
8   ``u_ker0.read_data[8]$_DFF_PP0_/D``              setup  0.431  0.434     -0.003      -0.003
9   ``u_acc0.read_data[13]$_DFF_PP0_/D``             setup  0.434  0.428     +0.006      +0.000
10  ``u_acc0.read_data[10]$_DFF_PP0_/D``             setup  0.453  0.448     +0.005      -0.001
==  ===============================================  =====  =====  ========  ==========  =========================

Mode capture:

==  ===============================================  =====  =====  ========  ==========  =========================
#   endpoint                                         check  flow   sign-off  difference  difference, sign-off SPEF
==  ===============================================  =====  =====  ========  ==========  =========================
1   ``u_xdet.div_rem[6]$_DFF_PP0_/D``                setup  0.365  0.392     -0.027      -0.000
2   ``u_engine.u_drain.level[10][7]$_DFFE_PP0P_/D``  setup  0.370  0.405     -0.034      -0.002
3   ``u_xdet.div_rem[4]$_DFF_PP0_/D``                setup  0.372  0.394     -0.021      -0.001
4   ``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``   setup  0.379  0.408     -0.029      -0.001
5   ``u_engine.u_drain.level[2][7]$_DFFE_PP0P_/D``   setup  0.400  0.433     -0.033      -0.001
6   ``u_engine.u_drain.level[6][7]$_DFFE_PP0P_/D``   setup  0.406  0.438     -0.032      -0.001
7   ``u_engine.u_drain.level[14][7]$_DFFE_PP0P_/D``  setup  0.412  0.448     -0.036      -0.001
8   ``u_ker0.read_data[8]$_DFF_PP0_/D``              setup  0.431  0.434     -0.003      -0.003
9   ``u_acc0.read_data[13]$_DFF_PP0_/D``             setup  0.434  0.428     +0.006      +0.000
10  ``u_acc0.read_data[10]$_DFF_PP0_/D``             setup  0.453  0.448     +0.005      -0.001
==  ===============================================  =====  =====  ========  ==========  =========================

Mode shift:

==  =========================================================  ========  =====  ========  ==========  =========================
#   endpoint                                                   check     flow   sign-off  difference  difference, sign-off SPEF
==  =========================================================  ========  =====  ========  ==========  =========================
1   ``u_regs.ack_err$_DFFE_PP0P_/RESET_B``                     recovery  1.103  1.104     -0.001      -0.001
2   ``gen_slice[14].u_slice.staging[13]$_DFFE_PP0P_/RESET_B``  recovery  1.586  1.605     -0.019      -0.000
3   ``gen_slice[14].u_slice.den[9]$_DFFE_PP0P_/RESET_B``       recovery  1.587  1.605     -0.019      -0.000
4   ``gen_slice[14].u_slice.thresh[15]$_DFFE_PP0P_/RESET_B``   recovery  1.587  1.606     -0.019      -0.000
5   ``gen_slice[14].u_slice.den[10]$_DFFE_PP0P_/RESET_B``      recovery  1.587  1.606     -0.019      -0.000
6   ``gen_slice[14].u_slice.den[15]$_DFFE_PP0P_/RESET_B``      recovery  1.587  1.606     -0.019      -0.000
7   ``gen_slice[14].u_slice.den[13]$_DFFE_PP0P_/RESET_B``      recovery  1.587  1.607     -0.020      -0.000
8   ``gen_slice[14].u_slice.den[14]$_DFFE_PP0P_/RESET_B``      recovery  1.601  1.614     -0.013      -0.000
9   ``gen_slice[14].u_slice.thresh[1]$_DFFE_PP0P_/RESET_B``    recovery  1.601  1.615     -0.014      -0.000
10  ``gen_slice[14].u_slice.num[13]$_DFFE_PP0P_/RESET_B``      recovery  1.604  1.616     -0.012      -0.000
==  =========================================================  ========  =====  ========  ==========  =========================



- Func and capture: 3 of 10 within 20 ps with the flow's own SPEF; the other 7 are 0.021 to 0.036 ns
  below sign-off. With sign-off's SPEF all 10 are within 0.003 ns.
- Shift: 9 of 10 within 20 ps; ``gen_slice[14].u_slice.den[13]$_DFFE_PP0P_/RESET_B`` is 0.020 ns
  below (0.0203 ns). With sign-off's SPEF all 10 are within 0.001 ns.
- The flow's timer now reads the worst func setup slack as +0.365 ns against sign-off's +0.392 ns.

Open
----

- The parasitics part, 0.021 to 0.036 ns on the worst func paths of the release layout and up to
  0.095 ns on ``u_xdet.div_rem[20]$_DFF_PP0_/D``, stays. It is the extractor's: laypnr's
  ``extract_parasitics`` against sign-off's, same rules, same scale. It reads on the safe side on
  every path of the tables but ``u_acc0.read_data[13]$_DFF_PP0_/D`` and
  ``u_acc0.read_data[10]$_DFF_PP0_/D`` (SRAM reads), 0.006 and 0.005 ns above sign-off.
- The via resistance of the flow's databases (2 ohm, the estimate value) reaches stage 12's
  extraction, stage 14's SPEF and the hand-off SPEF. It is not changed here, as it reads no nearer
  to sign-off alone.
- Not run: hold at the fast corner, the typical corner, clock gating checks (the next release's
  clock gates), stage 12, the closure report and the whole flow with the fix. The closure-by-class
  section of the runs list still gives 0.08 to 0.17 ns; it is not edited here.
- Sign-off times with the platform's Liberty, revision 0.1.3; the kit's own is revision 0.1.4. On
  the kit's tables with sign-off's SPEF the worst of the func endpoints in either table reads
  +0.247 ns (``u_engine.u_drain.level[0][7]$_DFFE_PP0P_/D``, runs ``spef_signoff`` of
  ``build/pnr/reports/before`` and ``kit_spef_signoff`` of ``build/pnr/reports/after``), against
  sign-off's +0.392 ns. Which revision holds for silicon is not settled here.


Release 1.1 layout
------------------

``make correlate`` on the layout built at ``f0df0c5`` (register groups on gated clocks), against its whole sign-off run with ``--record``; both timers read the platform's standard-cell Liberty. The check fails: 18 of 30 endpoints differ by more than 20 ps. The flow now reads func setup 5 to 30 ps better than sign-off on nine of the ten worst func paths and 70 ps worse on the tenth; shift is within 7 ps. The gate enables (``u_input_gate``) and the frame valid inputs of the east slices differ by 26 to 30 ps, as the other logic does. The cause found on the release 1.0 layout, the flow's own extraction against sign-off's, was not measured again on this layout (``correlate-experiments`` was not run).

.. code-block:: text

   flow's timer (build/pnr/reports/correlate_flow.txt) against sign-off (build/signoff/final), slow_1p08V_125C, setup slack in ns; difference is flow less sign-off; tolerance 0.020 ns

   mode func
      #     flow  sign-off     diff  check     endpoint
      1    0.218     0.203   +0.015  setup     u_xdet.div_rem[4]$_DFF_PP0_/D
      2    0.261     0.240   +0.021  setup     u_xdet.div_rem[5]$_DFF_PP0_/D  over
      3    0.264     0.238   +0.026  setup     u_xdet.div_rem[2]$_DFF_PP0_/D  over
      4    0.276     0.249   +0.027  setup     gen_slice[15].u_slice.frame_valid$_DFF_PP0_/D  over
      5    0.288     0.261   +0.027  setup     gen_slice[14].u_slice.frame_valid$_DFF_PP0_/D  over
      6    0.349     0.322   +0.027  setup     gen_slice[15].u_slice.u_input_gate.u_cell_copy2/GATE  over
      7    0.349     0.322   +0.027  setup     gen_slice[15].u_slice.u_input_gate.u_cell_copy3/GATE  over
      8    0.350     0.324   +0.026  setup     gen_slice[15].u_slice.u_input_gate.u_cell_copy1/GATE  over
      9    0.352     0.322   +0.030  setup     gen_slice[15].u_slice.u_input_gate.u_cell/GATE  over
     10    0.357     0.428   -0.070  setup     u_xdet.div_rem[64]$_DFF_PP0_/D  over

   mode capture
      #     flow  sign-off     diff  check     endpoint
      1    0.218     0.203   +0.015  setup     u_xdet.div_rem[4]$_DFF_PP0_/D
      2    0.261     0.240   +0.021  setup     u_xdet.div_rem[5]$_DFF_PP0_/D  over
      3    0.264     0.238   +0.026  setup     u_xdet.div_rem[2]$_DFF_PP0_/D  over
      4    0.276     0.249   +0.027  setup     gen_slice[15].u_slice.frame_valid$_DFF_PP0_/D  over
      5    0.288     0.261   +0.027  setup     gen_slice[14].u_slice.frame_valid$_DFF_PP0_/D  over
      6    0.349     0.322   +0.027  setup     gen_slice[15].u_slice.u_input_gate.u_cell_copy2/GATE  over
      7    0.349     0.322   +0.027  setup     gen_slice[15].u_slice.u_input_gate.u_cell_copy3/GATE  over
      8    0.350     0.324   +0.026  setup     gen_slice[15].u_slice.u_input_gate.u_cell_copy1/GATE  over
      9    0.352     0.322   +0.030  setup     gen_slice[15].u_slice.u_input_gate.u_cell/GATE  over
     10    0.357     0.428   -0.070  setup     u_xdet.div_rem[64]$_DFF_PP0_/D  over

   mode shift
      #     flow  sign-off     diff  check     endpoint
      1    0.785     0.779   +0.007  recovery  gen_slice[11].u_slice.staging[13]$_DFF_PP0_/RESET_B
      2    0.788     0.782   +0.007  recovery  gen_slice[11].u_slice.smp_o_data[13]$_DFF_PP0_/RESET_B
      3    0.789     0.782   +0.006  recovery  gen_slice[11].u_slice.smp_o_data[3]$_DFF_PP0_/RESET_B
      4    0.789     0.783   +0.006  recovery  gen_slice[11].u_slice.smp_o_data[1]$_DFF_PP0_/RESET_B
      5    0.789     0.783   +0.006  recovery  gen_slice[11].u_slice.smp_o_data[15]$_DFF_PP0_/RESET_B
      6    0.790     0.785   +0.005  recovery  gen_slice[11].u_slice.staging[1]$_DFF_PP0_/RESET_B
      7    1.079     1.083   -0.004  recovery  gen_slice[5].u_slice.frame_valid$_DFF_PP0_/RESET_B
      8    1.079     1.083   -0.004  recovery  gen_slice[5].u_slice.pending$_DFFE_PP0P_/RESET_B
      9    1.132     1.135   -0.002  recovery  gen_slice[7].u_slice.staging[13]$_DFF_PP0_/RESET_B
     10    1.133     1.135   -0.002  recovery  gen_slice[7].u_slice.staging[10]$_DFF_PP0_/RESET_B

   12 of 30 endpoints within 0.020 ns of sign-off
