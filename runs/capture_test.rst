Capture test on the routed netlist
==================================

The capture test (notes "Capture test of the routed netlist") loads random patterns through the eight chains, gives one domain two functional clock pulses, unloads and compares every captured flop with a zero-delay prediction.
These runs took the routed layout that ``make gds`` built from commit ``dffec02`` (RTL, flow and constraints as at ``0fa85a8``): ``build/pnr/final.v``, ``scan_chains.txt`` and ``final_capture.sdc``, with the SDF that ``make sdf`` (``flow/handoff/write_sdf.tcl``) wrote from its ``final_slow.spef`` and ``final_fast.spef``.
The test scripts are those of this record's commit. Later layouts (constraints and stage 8 changed since) have not been tested.

Setup
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - command
     - ``make capture-test`` (16 patterns, seed 1)
   * - patterns
     - 8 in the ``clk_core`` window and 8 in the ``clk_link`` window, in turn; 789 shift cycles a load at 40 ns
   * - scan flops
     - 6,289 in 8 chains of 781 to 789
   * - masks
     - 414 flops by rule (``tests/capture/make_masks.tcl``): 43 synchronizer first stages, 288 SRAM capture registers, 83 other crossing endpoints
   * - prediction and zero-delay run
     - Verilator 5.046, zero delay, two-state; cells from the kit's Liberty; build 700 s with 4 threads
   * - timed runs
     - the simulator 2026-12-14, four-state from X, the kit's cell and SRAM Verilog; slow corner with the SDF's late (max) delays, fast corner with its early (min) delays; 4 threads
   * - SDF annotation, each corner
     - 50,325 of 50,325 cells; 180,435 of 180,435 IOPATH entries; 119,413 of 119,746 INTERCONNECT entries; every timing check applied (116,751 slow, 116,763 fast); 10 instances in part, 16 module paths at the model's default

Results
-------

"Changed" counts the bits whose predicted value differs from the loaded one.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - patterns
     - bits compared
     - bits masked
     - changed
     - mismatches
     - wall time
   * - zero delay, Verilator
     - ``clk_core``
     - 8
     - 47,000
     - 3,312
     - 12,609
     - 0
     - 12.2 s
   * - zero delay, Verilator
     - ``clk_link``
     - 8
     - 47,000
     - 3,312
     - 885
     - 0
     - 14.1 s
   * - timed, four-state, slow
     - ``clk_core``
     - 8
     - 47,000
     - 3,312
     - 12,609
     - 0
     - 174.1 s
   * - timed, four-state, slow
     - ``clk_link``
     - 8
     - 47,000
     - 3,312
     - 885
     - 0
     - 168.0 s
   * - timed, four-state, fast
     - ``clk_core``
     - 8
     - 47,000
     - 3,312
     - 12,609
     - 0
     - 145.9 s
   * - timed, four-state, fast
     - ``clk_link``
     - 8
     - 47,000
     - 3,312
     - 885
     - 0
     - 161.4 s

- Timing checks: 0 violations at each corner.
- Every window gave exactly two pulses at its controller's multiplexer and none at the other two.
- ``run_capture.sh`` closed with ``3 passed, 0 failed``. ``make capture-test`` took 1,400 s: the Verilator build 700 s, the slow run 344 s, the fast run 308 s.
- With the masks left out, the 3,312 masked bits of each window matched too, in all three runs (50,312 bits a window), in a run of an earlier bench state with the same figures as above.
- The crossing-endpoint list of ``scripts/report_exceptions.tcl``, run on the same layout (122 entries), joined with ``masks_local.txt`` (331), masks the same 414 flops.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - command
     - result
   * - chain description with flops 300 (``u_xdet.div_quotient[82]``) and 500 (``u_xdet.div_rem[25]``) of chain 4 swapped
     - ``make capture-test-swapped`` (zero-delay and slow timed run)
     - both runs fail with 20 mismatches in the ``clk_core`` window (6 of its 8 patterns) and 0 in the ``clk_link`` window; the two swapped flops and five others of the divider (``u_xdet.div_rem[59]`` to ``[62]``, ``u_xdet.div_quotient[106]``), each named with chain and position; ``0 passed, 2 failed``; the target reports the failure it expects, in 380 s
   * - bench expecting 3 pulses a window
     - ``SHIFT_ARGS=+window_pulses=3 PATTERNS=2 tests/capture/run_capture.sh``
     - ``BENCH FAIL`` in both windows (``pulses 2 core, 0 link, 0 APB; expected 3, 0, 0``); ``0 passed, 1 failed``
   * - ``clk_core`` at 5.0, 4.0 and 3.0 ns instead of 6.998 ns, slow timed run, 4 patterns
     - ``SHIFT_ARGS=+core_period_ns=P ZERO_DELAY=0 PATTERNS=4 TIMED_RUNS=slow:max:build/pnr/final_slow.sdf tests/capture/run_capture.sh``
     - every run fails, all timing-check violations inside the ``clk_core`` windows:

       .. list-table::
          :header-rows: 1

          * - ``clk_core`` period
            - mismatches (2 core patterns)
            - setup violations
          * - 5.0 ns
            - 4 (``u_xdet.div_tag[3]``, ``u_xdet.div_rem[8]``, ``[10]``, ``[2]``)
            - 1 (``u_xdet.div_rem[14]``, short by 28 ps)
          * - 4.0 ns
            - 23 (divider and lane results)
            - 7
          * - 3.0 ns
            - 138
            - 49

Earlier runs
------------

Runs of earlier states of the test, each on the same layout, which led to a change:

.. list-table::
   :header-rows: 1

   * - state
     - result
     - change
   * - SDF written by OpenSTA ``write_sdf``, SRAM checks as written, fast corner
     - 0 mismatches; 404 hold violations on seven SRAMs against the models' own 1.0 ns limits (the shortest interval 0.524 ns, the SDF's fast-corner hold limits of those pins at most 0.402 ns): the simulator had applied none of the SDF's conditional SRAM checks
     - ``sdf_check_conds.py`` fits them; the SDF of ``make sdf`` needs no fitting
   * - ``tst_scan_en`` low from the start, ``rst_n`` low from time 0
     - slow timed run: 12 mismatches in ``u_acc1.write1_data``, pattern 0; zero-delay run clean
     - ``rst_n`` falls at 1 ns; the SRAMs are set at 300 ns with ``MEN`` low
   * - functional clocks from time 0, ``clk_core`` at 5.0 ns
     - 369 timing-check violations within the first 5 ns, before the first load (1 more in a window)
     - the functional clocks start at 20 ns

Not covered
-----------

- The prediction is the same netlist at zero delay; a logic fault of the netlist against the RTL is not in scope.
- Functional inputs are 0 and functional outputs are not observed.
- The APB domain captures nothing in these windows (``clk_scan`` low).
- 16 random patterns; no pattern aims at a path, and the paths they sensitize are not counted.
- The SRAM capture registers are masked; SRAM contents come from the bench.
- The simulator reports 10 infeasible negative-limit pairs at the slow corner (0 at the fast), 10 instances annotated in part and 16 module paths at the model's default; not traced.
- Icarus Verilog 13 did not run the timed test (notes "Capture test of the routed netlist", "Known limits").
- The cause of the 12 mismatches of the second earlier run was not traced; the change removed them.

Release layout
--------------

``make capture-test`` on the layout built at ``b3ce13f`` (the release layout; SDF from ``make sdf``; masks from ``build/pnr/reports/capture_crossing_endpoints.txt`` and ``masks_local.txt``, 414 flops): ``3 passed, 0 failed`` in 1,422 s, the Verilator build included.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - patterns
     - bits compared
     - bits masked
     - changed by capture
     - mismatches
     - wall time
   * - zero delay
     - ``clk_core``
     - 8
     - 47,000
     - 3,312
     - 12,623
     - 0
     - 12.1 s
   * - zero delay
     - ``clk_link``
     - 8
     - 47,000
     - 3,312
     - 894
     - 0
     - 14.5 s
   * - slow SDF
     - ``clk_core``
     - 8
     - 47,000
     - 3,312
     - 12,623
     - 0
     - 163.9 s
   * - slow SDF
     - ``clk_link``
     - 8
     - 47,000
     - 3,312
     - 894
     - 0
     - 186.3 s
   * - fast SDF
     - ``clk_core``
     - 8
     - 47,000
     - 3,312
     - 12,623
     - 0
     - 177.0 s
   * - fast SDF
     - ``clk_link``
     - 8
     - 47,000
     - 3,312
     - 894
     - 0
     - 190.9 s

Annotation at each corner: 48,322 of 48,322 cells matched, every IOPATH and timing check applied, 117,262 of 117,595 wire entries; 0 timing-check violations at either corner.

Release 1.1 layout
------------------

``make capture-test`` on the layout built at ``f0df0c5`` (register groups on gated clocks, 2,020 ``sg13g2_slgcp_1``; their ``SCE`` on the scan-enable tree). The prediction is the same netlist at zero delay, gates included; the Verilator build takes the gate's model from ``tests/scan/cells/sg13g2_slgcp_1.v``, the timed runs the kit's cell models. 3 passed, 0 failed, 1,253 s.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - patterns
     - bits compared
     - bits masked
     - changed by capture
     - mismatches
   * - zero delay
     - ``clk_core``
     - 8
     - 47,032
     - 3,312
     - 9,138
     - 0
   * - zero delay
     - ``clk_link``
     - 8
     - 47,032
     - 3,312
     - 700
     - 0
   * - slow SDF
     - ``clk_core``
     - 8
     - 47,032
     - 3,312
     - 9,138
     - 0
   * - slow SDF
     - ``clk_link``
     - 8
     - 47,032
     - 3,312
     - 700
     - 0
   * - fast SDF
     - ``clk_core``
     - 8
     - 47,032
     - 3,312
     - 9,138
     - 0
   * - fast SDF
     - ``clk_link``
     - 8
     - 47,032
     - 3,312
     - 700
     - 0

Annotation at each corner: 41,537 of 41,537 cells matched, every IOPATH and timing check applied, 104,936 of 105,269 wire entries. The failing inputs (swapped chain description and others) were not run again on this layout.

Release 1.3 layout
------------------

``make exceptions`` then ``make capture-test`` on the release 1.3 layout (stage ``13_1_revision``, ``make gds`` at ``0f47f62``), 16 patterns, seed 1: 3 passed, 0 failed, 1,459 s beside other runs.
The masks are the capture-mode crossing endpoints of ``make exceptions``, the local rule's masks and, new in this release, the scan flops that the used spare flops reach (``build/capture_test/masks_spares.txt`` from ``flow/revision/spare_flop_masks.txt``): 418 entries, 418 scan flops masked.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - patterns
     - bits compared
     - bits masked
     - changed by capture
     - mismatches
   * - zero delay, slow SDF, fast SDF
     - ``clk_core``
     - 8
     - 47,000
     - 3,344
     - 9,105
     - 0
   * - zero delay, slow SDF, fast SDF
     - ``clk_link``
     - 8
     - 47,000
     - 3,344
     - 642
     - 0

Against release 1.2, 32 more bits are masked a window: ``u_regs.ack_rdata[2]`` to ``[5]`` in 8 patterns, which the four ``STOPPED`` flops reach. Annotation at each corner: 42,052 of 42,052 cells matched, every IOPATH and timing check applied; 0 timing-check violations at either corner.
