Reference registers of the clk_link port budgets on the release 1.2 layout
===========================================================================

``make clock-report-routed`` fails at the fast corner on the release 1.2 candidate layout.
Its reference-register check finds the ``func`` and ``capture`` ``clk_link`` budgets written with a register 0.0149 ns from the mean, where the nearest lies 0.0070 ns from it; the limit is 0.005 ns farther.
This record measures every ``clk_link`` register at the three corners.
It finds that no single register meets the limit at all three, explains why from the tree, and compares two remedies.

Runs
----

- Layout: the release 1.2 candidate's ``final.odb``, ``final.def``, ``final_{slow,typ,fast}.spef`` and ``final_{func,capture,shift}.sdc``, copied into ``build/pnr``.
- Check: ``make -o build/pnr/final.odb clock-report-routed``, 2 min 16 s. It passes at slow and typical, and fails at fast on two lines, ``func`` and ``capture`` ``clk_link``: nearest ``scan_lockup_0_1/GATE_N`` +0.0070 ns, written ``u_qout.head_binary[4]$_DFFE_PP0P_/CLK`` +0.0149 ns.
- Measurements: ``sh runs/reference_registers_1.2/run.sh``, 10 min 55 s. Its scripts are in ``runs/reference_registers_1.2/``:

  - ``latencies.tcl`` runs in the router, one corner a session, on the routed database and that corner's SPEF, as the check does. For each ``clk_link`` register it writes the rising-edge latency, the falling-edge latency for latches, the place, and the clock path.
  - ``regret.py`` gives the distance and regret tables.
  - ``tree.py`` gives the branch and path tables.
  - ``corner_sdc.tcl`` is stage 14's constraint session with one corner's Liberty and SPEF.

- The registers and the mean are the check's own. The 327 flops of the tree and the 7 ``u_occ_link`` controller flops count at their rising edge. The 5 lockup latches count at their falling edge in the mean. Every register stands at its rising-edge latency. SRAMs and clock gates are left out. This gives 339 registers.
- Distance: the register's latency less the mean, in ns. Regret: the register's distance less the nearest register's distance at that corner.
- The measurements reproduce the check's figures: the means (2.0999, 1.2992, 0.8646 ns) and the nearest and written registers at each corner, to 0.0001 ns.
- ``func`` and ``capture`` give the same lines (``regret_func.txt``, ``regret_capture.txt``).

Registers at the three corners
------------------------------

.. list-table:: Mean and nearest register of clk_link, func and capture
   :header-rows: 1

   * - corner
     - mean
     - nearest register
     - distance
     - registers with regret at most 0.005 ns
   * - slow
     - 2.0999 ns
     - ``u_qout.head_binary[4]$_DFFE_PP0P_/CLK``
     - +0.0331 ns
     - 91
   * - typical
     - 1.2992 ns
     - ``scan_lockup_0_1/GATE_N``
     - +0.0197 ns
     - 148
   * - fast
     - 0.8646 ns
     - ``scan_lockup_0_1/GATE_N``
     - +0.0070 ns
     - 47

- Slow and typical: 72 registers have a regret of at most 0.005 ns at both.
- Typical and fast: 37.
- Slow and fast: 0.
- All three corners: 0.

The SDC helper's rule takes the least largest distance over the three corners. It gives ``u_qout.head_binary[4]``, as stage 14 wrote.
The least largest regret gives the same register: 0.0079 ns, at fast.
``u_qout.head_binary[3]`` ties with it to 0.0001 ns.
No register can serve all three corners within 0.005 ns, so the SDC helper passed no better register over.

.. list-table:: Best 10 by the largest distance from the mean (the SDC helper's rule); distance and regret in ns
   :header-rows: 1

   * - register (clock pin)
     - slow
     - typical
     - fast
     - largest distance
     - regret slow, typical, fast
     - largest regret
   * - ``u_qout.head_binary[4]$_DFFE_PP0P_/CLK``
     - +0.0331
     - +0.0206
     - +0.0149
     - 0.0331
     - 0.0000, 0.0010, 0.0079
     - 0.0079
   * - ``u_qout.head_binary[3]$_DFFE_PP0P_/CLK``
     - +0.0331
     - +0.0206
     - +0.0149
     - 0.0331
     - 0.0000, 0.0010, 0.0079
     - 0.0079
   * - ``u_qout.head_gray[6]$_DFFE_PP0P_/CLK``
     - +0.0332
     - +0.0207
     - +0.0150
     - 0.0332
     - 0.0001, 0.0011, 0.0080
     - 0.0080
   * - ``u_qout.head_gray[7]$_DFFE_PP0P_/CLK``
     - +0.0332
     - +0.0208
     - +0.0150
     - 0.0332
     - 0.0001, 0.0011, 0.0080
     - 0.0080
   * - ``u_qout.head_binary[6]$_DFFE_PP0P_/CLK``
     - +0.0333
     - +0.0208
     - +0.0150
     - 0.0333
     - 0.0001, 0.0011, 0.0080
     - 0.0080
   * - ``u_qout.head_binary[8]$_DFFE_PP0P_/CLK``
     - +0.0338
     - +0.0211
     - +0.0152
     - 0.0338
     - 0.0007, 0.0015, 0.0082
     - 0.0082
   * - ``u_qout.head_gray[8]$_DFFE_PP0P_/CLK``
     - +0.0339
     - +0.0212
     - +0.0153
     - 0.0339
     - 0.0008, 0.0015, 0.0083
     - 0.0083
   * - ``u_qout.head_binary[7]$_DFFE_PP0P_/CLK``
     - +0.0339
     - +0.0212
     - +0.0153
     - 0.0339
     - 0.0008, 0.0016, 0.0083
     - 0.0083
   * - ``u_qout.head_binary[5]$_DFFE_PP0P_/CLK``
     - +0.0339
     - +0.0212
     - +0.0154
     - 0.0339
     - 0.0008, 0.0016, 0.0083
     - 0.0083
   * - ``u_qout.head_gray[4]$_DFFE_PP0P_/CLK``
     - +0.0340
     - +0.0213
     - +0.0154
     - 0.0340
     - 0.0009, 0.0016, 0.0084
     - 0.0084

.. list-table:: Best 10 by the largest regret; distance and regret in ns
   :header-rows: 1

   * - register (clock pin)
     - slow
     - typical
     - fast
     - largest distance
     - regret slow, typical, fast
     - largest regret
   * - ``u_qout.head_binary[4]$_DFFE_PP0P_/CLK``
     - +0.0331
     - +0.0206
     - +0.0149
     - 0.0331
     - 0.0000, 0.0010, 0.0079
     - 0.0079
   * - ``u_qout.head_binary[3]$_DFFE_PP0P_/CLK``
     - +0.0331
     - +0.0206
     - +0.0149
     - 0.0331
     - 0.0000, 0.0010, 0.0079
     - 0.0079
   * - ``u_qout.head_gray[6]$_DFFE_PP0P_/CLK``
     - +0.0332
     - +0.0207
     - +0.0150
     - 0.0332
     - 0.0001, 0.0011, 0.0080
     - 0.0080
   * - ``u_qout.head_gray[7]$_DFFE_PP0P_/CLK``
     - +0.0332
     - +0.0208
     - +0.0150
     - 0.0332
     - 0.0001, 0.0011, 0.0080
     - 0.0080
   * - ``u_qout.head_binary[6]$_DFFE_PP0P_/CLK``
     - +0.0333
     - +0.0208
     - +0.0150
     - 0.0333
     - 0.0001, 0.0011, 0.0080
     - 0.0080
   * - ``u_qout.head_gray[0]$_DFFE_PP0P_/CLK``
     - +0.0340
     - +0.0212
     - +0.0152
     - 0.0340
     - 0.0009, 0.0015, 0.0082
     - 0.0082
   * - ``u_qout.head_gray[3]$_DFFE_PP0P_/CLK``
     - +0.0340
     - +0.0212
     - +0.0152
     - 0.0340
     - 0.0009, 0.0015, 0.0082
     - 0.0082
   * - ``u_qout.head_gray[1]$_DFFE_PP0P_/CLK``
     - +0.0340
     - +0.0212
     - +0.0152
     - 0.0340
     - 0.0009, 0.0015, 0.0082
     - 0.0082
   * - ``u_qout.head_gray[2]$_DFFE_PP0P_/CLK``
     - +0.0340
     - +0.0212
     - +0.0152
     - 0.0340
     - 0.0009, 0.0015, 0.0082
     - 0.0082
   * - ``u_qout.buffer_data[25]$_DFFE_PP0P_/CLK``
     - +0.0340
     - +0.0212
     - +0.0152
     - 0.0340
     - 0.0009, 0.0015, 0.0082
     - 0.0082

Why no register serves the three corners
----------------------------------------

The mean lies below every register of the tree.

- The 7 ``u_occ_link`` controller flops sit on the clock port's own net, ahead of the selector and its 9 delay buffers. Their latency is 0.190, 0.118 and 0.078 ns at slow, typical and fast. Without them the mean would be 2.1402, 1.3241 and 0.8812 ns: they pull it down by 0.0403, 0.0249 and 0.0166 ns.
- The 5 lockup latches count at their falling edge. At slow that latency is 0.21 to 0.26 ns below their rising-edge latency, and 0.17 to 0.19 ns below the mean. Counted so, they lower the mean by about 0.003 ns against their rising edge.
- The tree's earliest register lies +0.0331 (slow), +0.0197 (typical) and +0.0070 ns (fast) above the mean.

The register nearest the mean at a corner is therefore the tree's earliest register at that corner.
Regret is then the difference in latency from that earliest register.

The tree of ``clk_link``:

- The selector ``u_occ_link.u_mux.u_cell`` stands at (36, 257) um. It drives 9 delay buffers (``sg13g2_buf_4``) at x 45 to 66 um.
- The root ``clkbuf_0__00644_`` (``sg13g2_buf_16``, (219, 242) um) drives 7 branches.
- The two west branches hold all 5 lockup latches of ``clk_link`` (x 110 to 162 um) and 35 of the 36 ``u_qin`` flops (x 98 to 194 um).
- The 220 ``u_qout`` flops (x 221 to 918 um) are in the five east branches.
- Each lockup latch has a leaf buffer of its own with one load: ``sg13g2_buf_2`` for ``scan_lockup_0_1``, ``1_3`` and ``3_7``, ``sg13g2_buf_4`` for ``2_5`` and ``4_9``.

.. list-table:: Branches below the root; distance of each branch's earliest register from the mean, ns (``tree_func.txt``)
   :header-rows: 1

   * - branch buffer
     - cell, place
     - registers
     - slow
     - typical
     - fast
   * - ``clkbuf_3_3_0__00644_``
     - ``sg13g2_buf_8``, (411, 257) um
     - 40 ``u_qout``
     - +0.0331
     - +0.0206
     - +0.0149
   * - ``clkbuf_3_4__f__00644_``
     - ``sg13g2_buf_8``, (423, 212) um
     - 62 ``u_qout``, 9 ``u_link_tx``, 5 ``u_link_rx``
     - +0.0340
     - +0.0224
     - +0.0160
   * - ``clkbuf_3_6_0__00644_``
     - ``sg13g2_buf_16``, (893, 189) um
     - 17 ``u_qout``, 3 ``u_link_rx``
     - +0.0353
     - +0.0276
     - +0.0237
   * - ``clkbuf_3_2_0__00644_``
     - ``sg13g2_buf_8``, (245, 227) um
     - 52 ``u_qout``, 19 ``u_link_rx``, 1 ``u_qin``
     - +0.0422
     - +0.0213
     - +0.0106
   * - ``clkbuf_3_0_0__00644_``
     - ``sg13g2_buf_2``, (135, 242) um
     - 19 ``u_qin``, 2 ``u_rst_link``, ``scan_lockup_0_1``, ``scan_lockup_1_3``
     - +0.0440
     - +0.0197
     - +0.0070
   * - ``clkbuf_3_5_0__00644_``
     - ``sg13g2_buf_8``, (597, 212) um
     - 49 ``u_qout``, 24 ``u_link_tx``, 8 ``u_link_rx``
     - +0.0451
     - +0.0315
     - +0.0239
   * - ``clkbuf_3_1_0__00644_``
     - ``sg13g2_buf_4``, (171, 386) um
     - 16 ``u_qin``, 1 ``u_link_rx``, ``scan_lockup_2_5``, ``3_7``, ``4_9``
     - +0.0485
     - +0.0239
     - +0.0115

The tree builder balanced the short west branches with weak cells: ``sg13g2_buf_2`` and ``sg13g2_buf_4`` at the branch, and ``sg13g2_buf_2`` leaves.
It balanced the east branches with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` on 190 um and more of wire.
A weak cell's delay grows more from fast to slow than a strong cell's on a long wire.
From the root's output to the clock pin:

- ``scan_lockup_0_1`` takes 0.4318, 0.2651 and 0.1723 ns (slow, typical, fast), 2.51 times as long at slow as at fast.
- ``u_qout.head_binary[4]`` takes 0.4208, 0.2661 and 0.1801 ns, 2.34 times.

The west branch is 0.0109 ns later at slow and 0.0079 ns earlier at fast.
The earliest register changes branch between corners: an east ``u_qout`` flop at slow, a west lockup latch at typical and fast.
The distribution is split: the register nearest the mean at slow is far from the nearest at fast.

Release 1.1 passed on the same mean.
Its ``scan_lockup_3_7`` was the nearest at slow (+0.0141 ns) and typical (+0.0024 ns), and 0.0009 ns farther than the nearest at fast (``runs/clocks_routed_*.txt``).

Remedies
--------

Neither is applied to main.
The check and ``reference_limit`` stay as they are.
On this layout the check fails, and it is listed below as a miss.

(a) Layout: sizes in the west branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a what-if: ``latencies.tcl`` with ``LATENCY_SIZES``, on this layout.

- The named tree cells get another size.
- Wires and parasitics stay those of the SPEF.
- The cells are not legalized, routed or extracted again.

.. list-table:: What-if sizes: registers with regret at most 0.005 ns at all three corners, and the SDC helper's pick
   :header-rows: 1

   * - case
     - sizes
     - registers
     - helper's pick
     - its largest regret
   * - layout
     - none
     - 0
     - ``u_qout.head_binary[4]``
     - 0.0079 ns (fast)
   * - v1
     - ``clkbuf_3_0_0__00644_`` ``sg13g2_buf_8``
     - 9
     - ``scan_lockup_0_1/GATE_N``
     - 0.0033 ns (fast)
   * - v2
     - v1, and ``clkbuf_4_0__f__00644_`` ``sg13g2_buf_16``
     - 1
     - ``u_rst_link.sync_stage1``
     - 0.0012 ns (slow)
   * - v3
     - v2, and leaves ``clkbuf_leaf_2__00644_``, ``clkbuf_leaf_3__00644_`` ``sg13g2_buf_8``
     - 0
     - ``u_qin.u_head_gray_sync.sync_stage2[8]``
     - 0.0061 ns (fast)
   * - v4
     - leaves ``clkbuf_leaf_2__00644_``, ``clkbuf_leaf_3__00644_`` ``sg13g2_buf_8``
     - 17
     - ``u_qout.head_binary[4]``
     - 0.0043 ns (fast)

v1 gives the one ``sg13g2_buf_2`` branch buffer the size of its siblings.

- The west branch's earliest register moves from +0.0440, +0.0197 and +0.0070 ns to +0.0145, +0.0018 and -0.0034 ns.
- It now leads the east branches by about 0.02 ns at every corner.
- The SDC helper's pick then has a largest regret of 0.0033 ns, 0.0017 ns inside the limit.

As a rule for stage 9, v1 would read: no ``sg13g2_buf_2`` above the leaves of the ``clk_link`` and ``clk_apb`` trees.
Its cost is a rebuild from stage 9, then all checks and sign-off again on the new layout. Stages 9 to 14 took about 9 min in the record "Hand-off constraints against sign-off's port budgets".

v3 shows one more size change turning a pass into a miss: the register nearest the mean still depends on which branch leads at each corner.
This estimate does not cover the remedy's effect on hold and setup of the moved registers; that needs a timing run on the rebuilt layout.

(b) A constraint file a mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``corner_sdc.tcl`` resolves each mode's SDC in openroad with one corner's Liberty and final SPEF, as stage 14 does with all three.

- The 9 sessions took 50 s each, on one thread, 4 at a time.
- ``at_mean_arrival`` then picks the register nearest the mean at that corner. For ``clk_link`` that is ``u_qout.head_binary[4]`` at slow and ``scan_lockup_0_1/GATE_N`` at typical and fast.
- ``scripts/report_clocks.tcl`` then ran unchanged on each corner's files (``CLOCK_HANDOFF_DIR`` set to that corner's folder). It passes at all three corners.
- Every written register of the 21 mode, clock and corner cases lies at most 0.0002 ns farther than the nearest (``shift`` ``clk_scan``, slow).
- ``clk_link`` is the nearest itself at every corner.

The layout stays as it is.
The changes would be:

- stage 14 writes ``final_<mode>_<corner>.sdc``;
- the check reads the file of its corner;
- the hand-off carries 9 constraint files in place of 3;
- the Liberty models, the SDF and the capture test take their corner's file;
- the integration notes (section 4, "Hand-off constraints", and section 10) name the 9 files.

Sign-off reads ``flow/MODE.sdc`` and resolves each corner alone. It is not changed. It picks per corner as these files would.

Recommendation
~~~~~~~~~~~~~~

(b).

- No one register fits the three corners on this layout: the best largest regret is 0.0079 ns.
- With one file a mode, the limit holds only where one branch leads at all corners. Release 1.1 passed that way, by 0.0041 ns.
- A tree remedy moves the lead by a few ps per cell, either way (v1 to v4).
- Per-corner files meet the limit by construction and keep the release 1.2 layout.
- (a)'s v1 rule is still worth taking into stage 9 at the next layout. It removes the corner crossing of the west branches.

Misses and limits
-----------------

- ``make clock-report-routed`` on the release 1.2 candidate layout fails at fast: ``func`` and ``capture`` ``clk_link``, written +0.0149 ns against nearest +0.0070 ns. It stays failing until a remedy is taken.
- The what-if figures of (a) are estimates on the old wires, not a rebuilt layout.
- (b) was run with the experiment script, not with stage 14. The hand-off views, the Liberty models and sign-off were not run on per-corner files.
- The per-corner check passing shows the helper and the check agree at each corner. Agreement with sign-off's own resolution was not measured here.
- The scripts refuse bad input. Three cases were seen:

  - ``regret.py`` exits 1 on a typical file with ``scan_lockup_0_1`` removed ("other registers than the slow corner's"), on a latency of ``x.y``, and on a file cut mid-line.
  - ``latencies.tcl`` exits 1 for ``clk_apb`` in ``shift``, where that clock is missing ("no register measured").
