Clock controllers on the routed netlist, with delays
====================================================

``make -o build/pnr/final.odb sdf timed-occ`` and ``make -o build/pnr/final.odb timed-occ-failing`` on the layout built from main at commit ``4023281`` (``final.odb`` of 2026-12-23 23:23), with the bench that stops ``clk_core``, ``clk_link`` and ``clk_apb`` low for every ``tst_mode`` change.
``-o`` keeps make from rebuilding the layout in a build folder that holds the final views only.
The bench, its rules and its checks are described in ``tests/timed/README.rst``.
The record of the earlier sequence, which changed ``tst_mode`` with the functional clocks running, is kept below as the finding that led to the rule.

Run
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - simulator
     - the simulator 2026-12-14 3b6340a265dc, 4 threads
   * - SDF
     - ``flow/handoff/write_sdf.tcl`` (the router 0.25.0): slow corner with the ``slow_1p08V_125C`` views and ``*C_UNIT 1.12 PF``, late values; fast corner with the ``fast_1p32V_m40C`` cell and ``fast_1p32V_m55C`` SRAM views and ``*C_UNIT 0.88 PF``, early values
   * - annotation, each corner
     - 48,322 of 48,322 cells, 178,351 of 178,351 ``IOPATH`` rows, 117,591 of 117,595 ``INTERCONNECT`` rows, every timing check (116,751 slow, 116,763 fast)
   * - requests
     - 17 ``tst_cap_core`` (one, then 16 phases of 0.437 ns) and 17 ``tst_cap_link`` (one, then 16 phases of 0.5 ns) at each corner
   * - mode changes
     - 18 round trips from functional mode to test mode and back at each corner; 36 ``tst_mode`` changes, each with the three functional clocks stopped low from 36.7 to 41.0 ns before it and started 20.0 ns after it
   * - wall time
     - ``make sdf``: 3.6 s for both corners; ``make timed-occ``: 17.2 s and 22.1 s over two runs with the same figures, of which simulation 6.8 s and 9.3 s (slow), 5.2 s and 6.9 s (fast), with the shared machine's load; ``make timed-occ-failing``: 49.9 s and 51.0 s
   * - verdict
     - ``2 passed, 0 failed``: ``TIMED PASS`` and no clock-path violation at both corners

Pulses counted
--------------

At every core and link point, each request gave exactly 2 rising and 2 falling edges within its window: 34 pulses a point at each corner, no edge outside a window, no short phase, no X.

Widths
------

Smallest high and low phase in ns, over the whole run and over the bursts (the low phase between a burst's two pulses).
Limits: half the functional period less 3%, 3.289 ns (``clk_core``), 3.760 ns (``clk_link``), 9.400 ns (``clk_apb``); and the minimum pulse width of the SDF's ``WIDTH`` checks (high / low).
The APB points have no bursts.

.. list-table::
   :header-rows: 1

   * - corner
     - point
     - high, run
     - low, run
     - high, bursts
     - low, bursts
     - minimum pulse width
   * - slow
     - ``clk_core_mux``
     - 3.506
     - 3.492
     - 3.506
     - 3.492
     - 0.400 / 0.312
   * - slow
     - ``clk_core_west``
     - 3.506
     - 3.492
     - 3.506
     - 3.492
     - 0.200 / 0.293
   * - slow
     - ``clk_core_east``
     - 3.508
     - 3.490
     - 3.508
     - 3.490
     - 0.195 / 0.288
   * - slow
     - ``clk_link_mux``
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 0.400 / 0.314
   * - slow
     - ``clk_link_west``
     - 3.801
     - 4.199
     - 3.801
     - 4.199
     - 0.193 / 0.285
   * - slow
     - ``clk_link_east``
     - 3.776
     - 4.224
     - 3.776
     - 4.224
     - 0.140 / 0.232
   * - slow
     - ``clk_apb_mux``
     - 10.034
     - 9.966
     - -
     - -
     - 0.165 / 0.252
   * - slow
     - ``clk_apb_west``
     - 9.812
     - 10.188
     - -
     - -
     - 0.155 / 0.241
   * - slow
     - ``clk_apb_east``
     - 9.812
     - 10.188
     - -
     - -
     - 0.157 / 0.243
   * - fast
     - ``clk_core_mux``
     - 3.504
     - 3.494
     - 3.504
     - 3.494
     - 0.120 / 0.122
   * - fast
     - ``clk_core_west``
     - 3.515
     - 3.483
     - 3.515
     - 3.483
     - 0.075 / 0.114
   * - fast
     - ``clk_core_east``
     - 3.517
     - 3.481
     - 3.517
     - 3.481
     - 0.071 / 0.110
   * - fast
     - ``clk_link_mux``
     - 4.003
     - 3.997
     - 4.003
     - 3.997
     - 0.120 / 0.122
   * - fast
     - ``clk_link_west``
     - 3.930
     - 4.070
     - 3.930
     - 4.070
     - 0.070 / 0.109
   * - fast
     - ``clk_link_east``
     - 3.920
     - 4.080
     - 3.920
     - 4.080
     - 0.046 / 0.083
   * - fast
     - ``clk_apb_mux``
     - 10.016
     - 9.984
     - -
     - -
     - 0.058 / 0.092
   * - fast
     - ``clk_apb_west``
     - 9.932
     - 10.068
     - -
     - -
     - 0.053 / 0.087
   * - fast
     - ``clk_apb_east``
     - 9.931
     - 10.069
     - -
     - -
     - 0.054 / 0.088

The smallest margins to the half-period limit are 0.016 ns on ``clk_link`` (``clk_link_east``, high, slow) and 0.192 ns on ``clk_core`` (``clk_core_east``, low, fast).
At every point the smallest burst phases equal the smallest free-running ones.

Timing checks
-------------

.. list-table::
   :header-rows: 1

   * - corner
     - clock paths
     - before 400 ns
     - synchronizer first stages
     - other data paths
   * - slow
     - 0
     - 224
     - 8
     - 0
   * - fast
     - 0
     - 1
     - 4
     - 0

The synchronizer rows are the first stages of ``u_occ_core.u_cap_sync`` and ``u_occ_link.u_cap_sync`` at the phase-0 requests of both capture segments (both corners), and four of ``u_qout.u_head_gray_sync`` (slow).
No data-path row follows a mode change; the earlier sequence gave 106 (slow) and 21 (fast) on this layout (below).

Failing inputs
--------------

``make -o build/pnr/final.odb timed-occ-failing``, slow corner: ``4 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - input
     - simulation
     - first errors
   * - ``u_occ_core`` gate latch replaced by an AND gate
     - 6.4 s
     - ``clk_core_mux`` high for 2.887 ns at 1882.846 ns, leaves 2.887 and 2.889 ns, then 0.698 ns (leaves 0.698 and 0.700 ns); 3 rising and 3 falling edges per core request, 51 pulses in 17 requests
   * - ``tst_scan_en`` rising 2 ns before ``clk_scan`` falls
     - 7.2 s
     - ``clk_link_mux`` high for 1.293 ns and ``clk_core_mux`` for 1.299 ns at 1320.3 ns; leaves 1.069 to 1.301 ns
   * - ``tst_mode`` falling while ``clk_apb`` is high
     - 5.3 s
     - ``clk_apb_mux`` high for 6.669 ns at 2660.207 ns; APB leaves 6.447 ns
   * - ``tst_mode`` changing at 80 phases of ``clk_core`` with the functional clocks running
     - 18.7 s
     - 6 setup violations of gate latches (below); low phases of 2.900 ns and 2.258 to 2.260 ns at the core points; 1,206 data-path rows

The gate-latch violations of the last input, slow corner. Times in ns; the check is the setup of ``GATE`` to the rising ``CLK``.

.. list-table::
   :header-rows: 1

   * - latch
     - phase
     - ``tst_mode``
     - ``GATE``
     - ``CLK``
     - setup, short by (ps)
   * - ``u_occ_link.u_gate.u_cell``
     - 53/80
     - falls at 25963.717
     - 25963.923
     - 25964.021
     - 128, 30
   * - ``u_occ_link.u_gate.u_cell``
     - 56/80
     - rises at 26803.740
     - 26803.969
     - 26804.021
     - 94, 42
   * - ``u_occ_link.u_gate.u_cell``
     - 60/80
     - falls at 28203.690
     - 28203.896
     - 28204.021
     - 128, 3
   * - ``u_occ_link.u_gate.u_cell``
     - 63/80
     - rises at 29043.712
     - 29043.941
     - 29044.021
     - 94, 14
   * - ``u_occ_core.u_gate.u_cell``
     - 75/80
     - rises at 32886.664
     - 32887.059
     - 32887.121
     - 94, 32
   * - ``u_occ_core.u_gate.u_cell``
     - 75/80
     - falls at 33005.630
     - 33005.992
     - 33006.087
     - 127, 32

Phase 75/80 is phase 15/16 of the earlier sweep.
The short low phases follow ``tst_mode`` falling at phases 66/80 and 73/80, 0.67 and 0.64 ns after ``tst_scan_en``: the first functional pulse comes 2.26 to 2.90 ns after the last scan pulse.

The same input at the fast corner, run once by hand (``PLUSARGS=+mode_running=80 tests/timed/run_timed_occ.sh fast``, 14.3 s): 3 gate-latch setup violations, ``u_occ_link`` at phase 11/80 (limit 52 ps, short by 9 ps) and ``u_occ_core`` at phase 78/80 rising (35 ps, short by 2 ps) and falling (52 ps, short by 8 ps); low phases of 2.237 to 2.890 ns at the core points.
The earlier sweep of 16 phases alone (``+mode_running=16``) gave 2 violations at the slow corner (``u_occ_core``, phase 15/16, rising and falling) and none at the fast corner.

Each check of the bench and the runner was seen to fail once on a bad input; the list is in ``tests/timed/README.rst``, "Failing inputs".
For the rule check: a bench copy whose entry into shift leaves the clocks running gave ``ERROR 1281.000 ns: tst_mode rises while a functional clock runs``; one that stops them 1 ns before the change gave ``tst_mode rises 1.000 ns after the functional clocks stopped, under 20.0 ns``.
``RUNNING_PHASES=0 tests/timed/run_failing_inputs.sh`` gave ``ERROR: mode_running: exit 0, 0 lines match`` and ``3 passed, 1 failed``.

Finding: ``tst_mode`` changing with the functional clocks running
-----------------------------------------------------------------

The earlier sequence changed ``tst_mode`` with ``clk_core``, ``clk_link`` and ``clk_apb`` running, in the low phases of ``clk_scan`` and ``clk_apb`` only, and swept the changes over 16 phases of ``clk_core`` in 16 round trips.
Its runs found a setup violation of a gate latch at each corner, which led to the rule that ``tst_mode`` changes only with the three clocks stopped low.

On the layout of commit ``4023281``, the earlier bench (commit ``3f3e641``, ``tests/timed/run_timed_occ.sh slow fast``, 16.1 s) gave ``1 passed, 1 failed``: the fast corner passed; the slow corner failed on 3 setup violations, ``u_occ_link.u_gate.u_cell`` at phase 2/16 (``tst_mode`` rising at 9283.722 ns, ``GATE`` 9283.951 ns, ``CLK`` 9284.021 ns, limit 94 ps, short by 24 ps) and ``u_occ_core.u_gate.u_cell`` at phase 15/16, rising (short by 32 ps of 94 ps) and falling (short by 32 ps of 127 ps).
It gave 106 (slow) and 21 (fast) data-path rows after 400 ns, each within 10 ns after ``tst_mode`` falls.
Its widths equal those of the run above at every core and link point.

The record of the earlier sequence on the layout of 2026-12-23 22:50 follows with its figures as they were made: ``make sdf timed-occ`` on the reference layout built from main at commit ``dffec02`` (RTL and flow as at ``0fa85a8``), and ``make timed-occ-failing`` on the same layout.

Run of the earlier sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - simulator
     - the simulator 2026-12-14 3b6340a265dc, 4 threads
   * - SDF
     - ``flow/handoff/write_sdf.tcl`` (the router 0.25.0): slow corner with the ``slow_1p08V_125C`` views and ``*C_UNIT 1.12 PF``, late values; fast corner with the ``fast_1p32V_m40C`` cell and ``fast_1p32V_m55C`` SRAM views and ``*C_UNIT 0.88 PF``, early values
   * - requests
     - 17 ``tst_cap_core`` (one, then 16 phases of 0.437 ns) and 17 ``tst_cap_link`` (one, then 16 phases of 0.5 ns) at each corner
   * - mode changes
     - 18 round trips from functional mode to test mode and back at each corner, 16 of them with ``tst_mode`` changing at the 16 phases of ``clk_core``
   * - wall time
     - ``make sdf``: 5.2 s for both corners; ``make timed-occ``: 29.9 s and 31.1 s over two runs, of which simulation 8.0 s and 9.5 s (slow), 7.3 s and 12.2 s (fast), with the shared machine's load; ``make timed-occ-failing``: 36.8 s
   * - verdict
     - ``0 passed, 2 failed``: each corner fails on one timing-check violation of a gate latch at a ``tst_mode`` change (below); the bench's own checks give ``TIMED PASS`` at both corners

Pulses counted, earlier sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At every core and link point, each request gave exactly 2 rising and 2 falling edges within its window: 34 pulses a point at each corner, no edge outside a window, no short phase, no X.

Widths, earlier sequence
~~~~~~~~~~~~~~~~~~~~~~~~

Smallest high and low phase in ns, over the whole run and over the bursts (the low phase between a burst's two pulses).
Limits: half the functional period less 3%, 3.289 ns (``clk_core``), 3.760 ns (``clk_link``), 9.400 ns (``clk_apb``); and the minimum pulse width of the SDF's ``WIDTH`` checks (high / low).

.. list-table::
   :header-rows: 1

   * - corner
     - point
     - high, run
     - low, run
     - high, bursts
     - low, bursts
     - minimum pulse width
   * - slow
     - ``clk_core_mux``
     - 3.504
     - 3.494
     - 3.504
     - 3.494
     - 0.400 / 0.315
   * - slow
     - ``clk_core_west``
     - 3.487
     - 3.511
     - 3.487
     - 3.511
     - 0.173 / 0.269
   * - slow
     - ``clk_core_east``
     - 3.488
     - 3.510
     - 3.488
     - 3.510
     - 0.169 / 0.264
   * - slow
     - ``clk_link_mux``
     - 4.001
     - 3.999
     - 4.001
     - 3.999
     - 0.400 / 0.302
   * - slow
     - ``clk_link_west``
     - 3.853
     - 4.147
     - 3.853
     - 4.147
     - 0.189 / 0.280
   * - slow
     - ``clk_link_east``
     - 3.829
     - 4.171
     - 3.829
     - 4.171
     - 0.157 / 0.252
   * - slow
     - ``clk_apb_mux``
     - 10.034
     - 9.843
     - -
     - -
     - 0.165 / 0.252
   * - slow
     - ``clk_apb_west``
     - 9.829
     - 10.048
     - -
     - -
     - 0.155 / 0.240
   * - slow
     - ``clk_apb_east``
     - 9.828
     - 10.049
     - -
     - -
     - 0.154 / 0.240
   * - fast
     - ``clk_core_mux``
     - 3.502
     - 3.496
     - 3.502
     - 3.496
     - 0.120 / 0.121
   * - fast
     - ``clk_core_west``
     - 3.502
     - 3.496
     - 3.502
     - 3.496
     - 0.062 / 0.102
   * - fast
     - ``clk_core_east``
     - 3.506
     - 3.492
     - 3.506
     - 3.492
     - 0.059 / 0.099
   * - fast
     - ``clk_link_mux``
     - 4.004
     - 3.996
     - 4.004
     - 3.996
     - 0.120 / 0.118
   * - fast
     - ``clk_link_west``
     - 3.951
     - 4.049
     - 3.951
     - 4.049
     - 0.067 / 0.105
   * - fast
     - ``clk_link_east``
     - 3.942
     - 4.058
     - 3.942
     - 4.058
     - 0.054 / 0.093
   * - fast
     - ``clk_apb_mux``
     - 10.017
     - 9.932
     - -
     - -
     - 0.057 / 0.092
   * - fast
     - ``clk_apb_west``
     - 9.939
     - 10.010
     - -
     - -
     - 0.053 / 0.087
   * - fast
     - ``clk_apb_east``
     - 9.939
     - 10.010
     - -
     - -
     - 0.053 / 0.087

The smallest margin to the half-period limit is 0.198 ns (``clk_core_west``, high, slow) and 0.069 ns on ``clk_link`` (``clk_link_east``, high, slow).
At every point the smallest burst phases equal the smallest free-running ones.

Timing checks, earlier sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - clock paths
     - before 400 ns
     - synchronizer first stages
     - other data paths
   * - slow
     - 1
     - 455
     - 3
     - 210
   * - fast
     - 1
     - 0
     - 4
     - 72

The two clock-path violations, each a setup check of a gate latch's ``GATE`` pin:

- slow: ``u_occ_core.u_gate.u_cell``. ``tst_mode`` rose at 3481.000 ns, entering shift before the phase requests; ``GATE`` fell at 3481.461 ns, 75 ps before ``CLK`` rose at 3481.536 ns, against a setup of 87 ps (short by 12 ps).
- fast: ``u_occ_link.u_gate.u_cell``. ``tst_mode`` rose at 11203.798 ns, in the round trip at phase 8/16 of ``clk_core``; ``GATE`` fell at 11203.979 ns, 33 ps before ``CLK``, against a setup of 34 ps (short by 1 ps).

These were the misses that led to the rule on ``tst_mode``: it reaches the gates untimed, and the rule on mode changes then in force (``clk_scan`` and ``clk_apb`` low, no request window open) did not keep it out of the latches' windows.
The synchronizer rows are the first stages of ``u_occ_core.u_cap_sync`` (slow and fast) and ``u_occ_link.u_cap_sync`` (fast) at the two phase-0 requests, and one of ``u_qin.u_wr_gray_sync`` (slow).
Every data-path row after 400 ns lies within 10 ns after ``tst_mode`` falls, in the lanes of ``u_engine``, the channel slices, ``u_xdet``, the kernel and accumulator read registers and the accumulator SRAMs' inputs.

Failing inputs, earlier sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timed-occ-failing``, slow corner: ``3 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - input
     - first errors
   * - ``u_occ_core`` gate latch replaced by an AND gate
     - ``clk_core_mux`` high for 2.875 ns at 1847.861 ns, leaves 2.858 and 2.859 ns, then 0.708 ns (leaves 0.691 and 0.692 ns); 3 rising and 3 falling edges per core request, 51 pulses in 17 requests; smallest high phase of the run 0.422 ns (``clk_core_west``)
   * - ``tst_scan_en`` rising 2 ns before ``clk_scan`` falls
     - ``clk_link_mux`` high for 1.410 ns and ``clk_core_mux`` for 1.414 ns at 1320.3 ns; ``clk_core_east`` 1.398 ns
   * - ``tst_mode`` falling while ``clk_apb`` is high
     - ``clk_apb_mux`` high for 6.749 ns at 2580.207 ns; APB leaves 6.543 and 6.544 ns

Release 1.1 layout
------------------

``make timed-occ`` on the layout built at ``f0df0c5`` (the ``clk_link`` domain not gated, its tree built as in release 1.0): 2 passed, 0 failed; 17 requests a controller and corner, 2 pulses each. Smallest high phase at each monitored point, ns:

.. list-table::
   :header-rows: 1

   * - point
     - slow
     - fast
     - limit
   * - ``clk_core_mux``
     - 3.503
     - 3.503
     - 3.289
   * - ``clk_core_west``
     - 3.506
     - 3.515
     - 3.289
   * - ``clk_core_east``
     - 3.487
     - 3.504
     - 3.289
   * - ``clk_link_mux``
     - 4.004
     - 4.003
     - 3.760
   * - ``clk_link_west``
     - 3.800
     - 3.929
     - 3.760
   * - ``clk_link_east``
     - 3.804
     - 3.930
     - 3.760

The ``clk_link`` east leaf keeps 44 ps above its limit at the slow corner, against 16 ps on the release 1.0 layout. ``make timed-occ-failing`` was not run on this layout.

Release 1.2 layout
------------------

``make timed-occ`` and ``make timed-occ-failing`` on the layout that ``make gds`` built at ``c0a9ab9`` (release 1.2): ``2 passed, 0 failed`` and ``4 passed, 0 failed`` (each bad input fails as expected). Smallest high phase at the slow corner, against the controller's pulse limit:

.. list-table::
   :header-rows: 1

   * - point
     - smallest high phase
     - limit
   * - ``clk_core`` selector output, west leaf, east leaf
     - 3.505, 3.487, 3.488 ns
     - 3.289 ns
   * - ``clk_link`` selector output
     - 3.997 ns
     - 3.760 ns
   * - ``clk_link`` west leaf (``u_rst_link.sync_stage1``)
     - 3.766 ns (6 ps of margin)
     - 3.760 ns
   * - ``clk_link`` east leaf (``u_qout.capture_data[22]``)
     - 3.809 ns (release 1.1: 3.804 ns)
     - 3.760 ns
   * - ``clk_apb`` selector output, west and east leaves
     - 10.034, 9.795, 9.792 ns
     - 9.400 ns

Release 1.3 layout
------------------

``make timed-occ`` (in ``make own-checks-routed``) and ``make timed-occ-failing`` on the release 1.3 layout (``make gds`` at ``0f47f62``): ``2 passed, 0 failed`` and ``4 passed, 0 failed``. The clock trees and controllers are release 1.2's, cell for cell and wire for wire; every smallest high phase equals release 1.2's at both corners: ``clk_link`` east leaf 3.809 ns and west leaf 3.766 ns against 3.760 ns at the slow corner, ``clk_core`` 3.487 ns against 3.289 ns.
