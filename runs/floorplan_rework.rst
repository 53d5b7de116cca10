Floorplan rework of sundog_ebc for the accumulator row
======================================================

Runs of 2026-12-23. Final run: scripts at commit 07067fb, netlist of the RTL of commit b7ee85d
(``tools/synth.tcl``, gatesyn 0.19.0, sha256 ``23a69392...aec6``, the same bytes as
``build/synth/sundog_ebc.v`` of 06:07 UTC), result folder ``build/floorplan/final``::

    make PNR_DIR=build/floorplan/final PNR_NETLIST=build/floorplan/netlist_b7ee85d.v place timing checks picture
    make PNR_DIR=build/floorplan/final PNR_NETLIST=build/floorplan/netlist_b7ee85d.v cts 10_global_route

Stage 9 is ``flow/9_cts.tcl`` of commit 02cf7e4; stage 10 is ``flow/10_global_route.tcl`` of commit
58f8851 with its adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), 4 threads.
The earlier runs below used the same commands in scratch result folders of ``build/floorplan/``.

Result: global routing overflows by 13 tracks, from 23,873. The stage stops on any overflow, so
the target of zero is missed by 13 tracks on 13 gcell edges (one track each).

Cause
-----

The accumulator SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so a net between the north
band and the logic band crosses the row in a channel or in the west gap (runs/route.rst). Measured
in this rework, besides the buses of the RTL:

- ``u_xdet`` stood below the row: the 656 slice outputs to it crossed.
- The regions of the slices cover the band, and the detailed placer keeps every cell of no group out
  of them. Repeaters that placement repair put on nets inside the band were pushed to the row's
  south edge (1,029 of 6,742 ``rebuffer`` cells at stage 8), and such a net crossed the row twice.
- A scan chain whose band of flops spans the row split at the band's median, not at the row, and
  zig-zagged across the row; groups of the scan enable tree spanned the row (78 enable nets across).
- Buffer trees into the band branched below the row: one register's net crossed up to 35 times.
- On the RTL before commit 16a2fd7 the thresholds (512 nets) and the output frame (256 nets) crossed.
- The 35 um channels give about 88 tracks each. With the narrowed buses, the middle channel still
  takes 187 nets: the drain reads all four accumulators and sits at the row's middle, and the frame
  bus and the register buses run up beside it.

Fix
---

=================================  ==============================================================
file                               change
=================================  ==============================================================
``flow/2_macros.tcl``              north group below the slices, across the core: ``u_xdet``, the
                                   drivers of the north edge's outputs that no slice holds
                                   (``smp_o_valid``), logic that draws on the slices (two or more
                                   inputs from the band, more than its own other inputs: the
                                   threshold readback multiplexer, the detector's pick); levels of
                                   these multiplexers over at most 4 neighbouring channels join
                                   their middle slice; band height from the cells it holds at
                                   density 0.45, plus 30 um for the channels' nets; accumulator
                                   channels set one by one
``flow/util.tcl``                  cells that serve several band groups join the north group (gates
                                   and repeaters, not registers); after placement, cells inside a
                                   region join it, and a gate or repeater fed from the band or fanning
                                   out to two or more band members joins it wherever it stands and is
                                   moved into the region
``flow/7_scan_stitch.tcl``         a chain band that spans the row splits at the row; the scan
                                   enable tree has one subtree on each side of the row
``flow/6_global_place.tcl``        routability-driven, routing target 0.7, one site of padding a side
``flow/settings.tcl``              accumulator channels 43, 94 and 30 um; lower-row channels 39.5 um;
                                   link gap 48 um; band density 0.45; north room 30 um; placement
                                   density 0.50; the arithmetic of each in its comment
``scripts/check_floorplan.tcl``    slice regions under their sixteenths, north group above the row
                                   with every ``u_xdet`` cell, ``smp_o_valid`` driven from the band,
                                   accumulator channels as planned (at least 30 um) with soft
                                   blockages
=================================  ==============================================================

Channel arithmetic: a channel of w um gives w / 0.48 tracks on each of Metal2 and Metal4, of which
stage 10 leaves 0.35 and 0.85, 2.5 tracks per um. Nets across the row by nearest gap at 39.5 um
channels (run 10): west gap 17, channels 85, 187 and 27. With a quarter spare they need 43, 94 and
14 um; the last stays at the plan's 30 um. In the final run: west gap 15, channels 82, 141 and 49.

Overflow
--------

Tracks over capacity in the final congestion report of stage 10; Metal1 had none except where named.

=====  ========  ===============================================  ======  ======  ======  ======  ======
run    RTL       change, cumulative                               Metal2  Metal3  Metal4  Metal5  total
=====  ========  ===============================================  ======  ======  ======  ======  ======
ref    04:52     floorplan of 58f8851 (runs/route.rst)            11,262   3,227   8,780     604  23,873
1      04:52     ``u_xdet`` in the north band by region            9,469   2,335   6,761     321  18,886
2      04:52     cells inside a region join it                     6,524   1,038   4,504      74  12,140
3      04:52     band repeaters join it                            4,586     673   3,055      40   8,354
5      16a2fd7   readback multiplexer and ``smp_o_valid``         12,800  22,885   8,393   4,891  48,995
7      16a2fd7   chains by row side, multiplexer levels in         4,015     235   2,393      12   6,655
                 slices, band density 0.45, 40 um channels
10     b7ee85d   fan-out trees into the band join it               1,107     176     248      20   1,551
11     b7ee85d   channels 43, 94, 30 um                               61      38       7       8     114
12     b7ee85d   link gap 48 um, placement density 0.50               42     103       5      20     170
13     b7ee85d   routability-driven placement                         44      69       2      11     126
14     b7ee85d   routing target 0.7                                   19      51       4      10      84
15     b7ee85d   one site of padding                                  41      45       0       4      90
16     b7ee85d   30 um north room                                      1      11       0       1      13
17     b7ee85d   multiplexer levels over 8 channels (reverted)        16      19       4       2      41
final  b7ee85d   commit 07067fb, as run 16                             1      11       0       1      13
=====  ========  ===============================================  ======  ======  ======  ======  ======

Netlist '04:52' is ``build/synth/sundog_ebc.v`` of 04:52 UTC (sha256 ``3be036a7...30d7``), the RTL
before commit 16a2fd7; runs 1 to 3 read a copy of it. Run 1 is the region change alone on it. Run 4 (not listed: 57,060 tracks) let a
select decoder count as a band driver and pulled the register read multiplexer into the band; runs
6, 8 and 9 were stopped or not routed. Run 5 had 26 tracks over on Metal1. Runs 7 and 10 each hold
several changes at once, so their parts were not measured apart.

Nets across the row: 1,446 (ref), 838 (run 3), 656 (run 7, at stage 8), 287 (final, at stage 9).

Report lines of the final run (``build/floorplan/final/logs/10_global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          185316         75630           40.81%             0 /  1 / 1
    Metal3          327071        190356           58.20%             1 /  0 / 11
    Total          1852426        599168           32.35%             2 /  1 / 13
    [INFO GRT-9011] Tightest area (1339.2, 590.4) (1368.0, 619.2) um: 89% of what detailed routing
    can fill; 0.0% of the die is above 100%.

The 13 edges, one track each: horizontal in the north group's strip and the row's halo at x 1188,
1224, 1490, 1713 and 2512.8 um (five at 2512.8, y 612 to 662), horizontal in the slices at x 1864.8
(y 684 to 748, beside the middle channel), one vertical at (1857.6, 590.4) at the middle channel's
west side. The nets there are slice outputs and ``u_xdet`` pipeline nets running along the band.

Die and utilization
-------------------

=====================================  ====================================================
figure                                 value (final run)
=====================================  ====================================================
die                                    3402.24 x 850.50 um (4:1), unchanged by the rework
utilization at the floorplan           51.81% (cells after scan estimate + macros)
utilization placed (stage 8)           54.40%
utilization after the clock tree       56.57%, (808,263 + 775,554) / 2,799,753 um2
north band                             238.14 um from y 601.02 um (slices from y 676.62 um)
accumulator row                        y 457.38 to 594.35 um, ``u_acc0`` at x 412.80 um
=====================================  ====================================================

The die did not grow. The band grew from 86.94 um to 238.14 um; the logic band gave the room, and
its cells fill 38% of the free area outside the regions (stage 6, ``GPL-0019``).

Timing
------

Placement (``runs/place_timing.txt``, slow corner, ideal clocks): func +0.421 ns, shift +5.921 ns,
capture +0.076 ns. After stage 9 (``build/floorplan/final/reports/9_cts.txt``): setup +0.529 ns
(func and capture, slow), +5.868 ns (shift, slow); hold +0.100 ns or better in every scene.

Not checked
-----------

- Zero overflow was not reached; detailed routing, antennas and timing on global routes were not run.
- The stage-9 trunk reads the band's lower edge from the slice regions alone (``slice_*``), so the
  north group's strip counts as logic band for its taps; the tree's skew there was not read.
- The rules that find the readback multiplexer were judged on this netlist only (455 cells drawn in,
  3 kernel read bits of a shared gate among them); another synthesis may shape it otherwise.
- Per-channel widths rest on one run's nets by nearest gap; the final run's counts differ (82,
  141, 49).
- Stage 10's layer adjustments were not varied.
