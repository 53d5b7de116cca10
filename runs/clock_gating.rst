Register clock gates: synthesis, tree and placement runs
=======================================================

These runs took the power-recovery release from release 1.0's layout to register groups on gated clocks. The budget that chose the groups is ``runs/power.rst``.

Synthesis does not infer the gates
----------------------------------

``set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8`` in ``tools/synth.tcl`` gated nothing: the synthesis tool 0.19.0 printed ``SEQ-011 module sundog_ebc: no clock gates: no enable can be taken``, with and without the register policy ``keep`` and ``set_keep_registers``, and with ``-shut_in_reset``. Small test modules of 16 flops with an enable showed the cause, one change at a time:

=========================================================== ============
clock path of the registers                                 gates
=========================================================== ============
port straight to the registers                              2
instantiated ``sg13g2_lgcp_1``, then the registers          2
instantiated ``sg13g2_buf_2``                               2
instantiated ``sg13g2_mux2_1`` (case analysis on the select) none
the same mux with ``create_clock`` on its output            none
the same mux in a ``dont_touch`` module or a black box      none
a written ``tst_mode ? clk_scan : clk`` multiplexer         none
instantiated ``sg13g2_and2_1``                              none
=========================================================== ============

Every register of the design is clocked through a controller's selector multiplexer, so the RTL instantiates the gates, one ``ebc_clkgate_scan`` a register group. ``SCE`` is tied low in the RTL (the locked bench runs the RTL in shift with its flops on their own logic, and an open gate there loads every register in every ``clk_scan`` cycle: the ``shift`` run failed with 672 channel samples off before the change); stage 7 connects it to the scan-enable tree.

The RTL went from 34,028 to 26,560 synthesized cells and from 1,338,467 to 1,281,682 um2 with macros (``make synth``, commit ``4de64ef``, 214 gates). ``make equiv``: EQUIVALENT. The bench: 13 of 13 runs (``tests/run_bench.sh``).

Clock tree
----------

==== ============================================================ =========================================================
run  change                                                       result (``make clock-report``, placement estimate, slow)
==== ============================================================ =========================================================
1    gates copied in stage 9 to 8 flops; after the tree each gate's  244 of 690 gates found no room under the fanout limit of 8;
     clock pin moved one level up, in place of the leaf buffer       the enable nets to the copies were not buffered (6.45 ns
                                                                     transition); func setup -4.604 ns; insertion 4.178 ns,
                                                                     skew 1.731 ns: FAIL
2    copies in stage 8, before design repair, 8 flops within 60 um;  1,930 gates; insertion 2.861 ns, skew 0.439 ns, port
     the tree builder balances the branches behind the gates         spread 0.144 ns; typical and fast pass
3    as 2, copies within 150 um                                      948 gates; insertion 2.914 ns, skew 0.494 ns; fast corner,
                                                                     shift: port spread 0.308 ns against 0.3: FAIL
4    as 2, 4 flops a copy within 60 um                               2,036 gates; insertion 2.832 ns, skew 0.533 ns; port spread
                                                                     0.277 ns (fast, shift); every corner passes
==== ============================================================ =========================================================

Run 3 went on to a routed layout (layout stages of ``02b890d``) and a whole sign-off run: 27 checks passed, setup +0.463 ns, hold +0.110 ns, power 42.97 mW, and two failed. ``clocks``: 229 ps of slew at the flops' clock pins at the typical corner against 150 ps, on 2,157 of 6,317 pins. ``sg13g2_slgcp_1`` has drive strength 1, and its output reaches 150 ps at about 35 fF at the typical corner; 8 flops within 150 um load it with about 50 fF. Run 4 takes 4 flops within 60 um, about 25 fF. ``parasitics``: net ``_06528_`` came out of sign-off's extraction with its branch to ``_26714_/B1`` not joined to the rest (the flow's own extraction and the router see it whole); stage 12 now moves its driver two sites east and routes it again (``eco_reroute_nets``), and ``signoff run --only parasitics`` passed on that layout.

The builder traces through the gates and balances the gated branches against the ungated flops (its ``-balance_levels`` is always on), so the gate takes the place of a leaf stage. Run 1's raise after the tree fought that balance. At 60 um the gates' own power takes back about 3 mW against 150 um (``runs/power.rst``: 2.09 uW a closed gate). Run 3 kept 150 um and failed sign-off's clock slew (above); the release 1.1 layout (``f0df0c5``) takes run 4's 4 flops within 60 um (``gate_fanout`` 4, ``gate_span`` 60.0 in ``flow/settings.tcl``; 2,020 gates). The fast-corner port spread is judged on the routed layout, where stage 12 rebalances the shift trees on the worse of the slow and fast corners.

Floorplan held at release 1.0
-----------------------------

Stage 2 sizes the north band from the cells it holds. With the hold multiplexers gone the band came out 22.68 um lower, and the accumulator row and its Metal5 supply straps moved up with it. Two TopVia1 arrays of ``VSS`` then overlapped at (1277.8, 502.5) um and the router left 2 markers (Cut Short on TopVia1). The band heights are now release 1.0's (``frozen_slice_y0`` 718.20 um, ``frozen_band_y0`` 635.04 um); stage 2 still checks that the cells fit.

The pin placer of stage 3 chose new places for 676 of the 689 signal pins from the new netlist, within the same edges; ``make check-lef-release`` on that layout found 782 differences. Stage 3 now takes each signal pin's layer and rectangle from release 1.0's pin table (``runs/release_1.0_pins.txt``).

Stage 8 transition limits
-------------------------

The frame bus from the drain now runs straight to the staging registers of four slices, 2.2 mm apart (it met each slice's hold multiplexer before). Design repair left 2 to 9 pins over the 1.0 ns limit at the slow corner. Changes, each tried on the same placement:

- four repair rounds instead of two: 9 left, then 4, then 2;
- a strong buffer behind a logic driver: repair sized it back to ``sg13g2_buf_1``; held against resizing within the stage, 2 left (1.13 and 1.08 ns, at 1.6 mm from a ``sg13g2_buf_16``);
- ``repair_design -max_wire_length 1000``: 158 left after the first round, 12 after four; dropped;
- a ``sg13g2_buf_8`` repeater halfway along the wire where the driver is already ``sg13g2_buf_16``.
