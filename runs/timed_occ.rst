Clock controllers on the routed netlist, with delays
====================================================

``make sdf timed-occ`` on the reference layout built from main at commit ``dffec02`` (RTL and flow as at ``0fa85a8``; ``final.odb`` of 2026-12-23 22:50), and ``make timed-occ-failing`` on the same layout.
The bench and its checks are described in ``tests/timed/README.rst``.

Run
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - simulator
     - poppy 2026-12-14 3b6340a265dc, 4 threads
   * - SDF
     - ``flow/handoff/write_sdf.tcl`` (laypnr 0.25.0): slow corner with the ``slow_1p08V_125C`` views and ``*C_UNIT 1.12 PF``, late values; fast corner with the ``fast_1p32V_m40C`` cell and ``fast_1p32V_m55C`` SRAM views and ``*C_UNIT 0.88 PF``, early values
   * - requests
     - 17 ``tst_cap_core`` (one, then 16 phases of 0.437 ns) and 17 ``tst_cap_link`` (one, then 16 phases of 0.5 ns) at each corner
   * - mode changes
     - 18 round trips from functional mode to test mode and back at each corner, 16 of them with ``tst_mode`` changing at the 16 phases of ``clk_core``
   * - wall time
     - ``make sdf``: 5.2 s for both corners; ``make timed-occ``: 29.9 s and 31.1 s over two runs, of which simulation 8.0 s and 9.5 s (slow), 7.3 s and 12.2 s (fast), with the shared machine's load; ``make timed-occ-failing``: 36.8 s
   * - verdict
     - ``0 passed, 2 failed``: each corner fails on one timing-check violation of a gate latch at a ``tst_mode`` change (below); the bench's own checks give ``TIMED PASS`` at both corners

Pulses counted
--------------

At every core and link point, each request gave exactly 2 rising and 2 falling edges within its window: 34 pulses a point at each corner, no edge outside a window, no short phase, no X.

Widths
------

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

These stand as misses: ``tst_mode`` reaches the gates untimed, and the rule on mode changes does not keep it out of the latches' windows (``tests/timed/README.rst``, "Limits and findings").
The synchronizer rows are the first stages of ``u_occ_core.u_cap_sync`` (slow and fast) and ``u_occ_link.u_cap_sync`` (fast) at the two phase-0 requests, and one of ``u_qin.u_wr_gray_sync`` (slow).
Every data-path row after 400 ns lies within 10 ns after ``tst_mode`` falls, in the lanes of ``u_engine``, the channel slices, ``u_xdet``, the kernel and accumulator read registers and the accumulator SRAMs' inputs.

Failing inputs
--------------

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
