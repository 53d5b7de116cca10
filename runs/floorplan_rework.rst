Floorplan rework of sundog_ebc for the accumulator row
======================================================

Runs of 2026-12-23. Final run: scripts at commit 743dfb1, netlist of the RTL of commit b7ee85d
(``tools/synth.tcl``, the synthesis tool 0.19.0, sha256 ``23a69392...aec6``, the same bytes as
``build/synth/sundog_ebc.v`` of 06:07 UTC), result folder ``build/floorplan/try44``::

    make PNR_DIR=build/floorplan/try44 PNR_NETLIST=build/floorplan/netlist_b7ee85d.v place timing checks picture cts
    make PNR_DIR=build/floorplan/try44 PNR_NETLIST=build/floorplan/netlist_b7ee85d.v 10_global_route

Stage 9 is ``flow/9_cts.tcl`` of commit 02cf7e4; stage 10 is ``flow/10_global_route.tcl`` of commit
58f8851 with its adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), 4 threads.
The earlier runs below used the same commands in scratch result folders of ``build/floorplan/``.

Result: global routing overflows by 7 tracks, from 23,873. The stage stops on any overflow, so
the target of zero is missed by 7 tracks on 7 gcell edges (one track each).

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
                                   density 0.45, plus 44 um for the channels' nets; accumulator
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
                                   link gap 48 um; band density 0.45; north room 44 um; placement
                                   density 0.50; the arithmetic of each in its comment
``scripts/check_floorplan.tcl``    slice regions under their sixteenths, north group above the row
                                   with every ``u_xdet`` cell, ``smp_o_valid`` driven from the band,
                                   accumulator channels as planned (at least 30 um) with soft
                                   blockages
=================================  ==============================================================

Channel arithmetic: a channel of w um gives w / 0.48 tracks on each of Metal2 and Metal4, of which
stage 10 leaves 0.35 and 0.85, 2.5 tracks per um. Nets across the row by nearest gap at 39.5 um
channels (run 10): west gap 17, channels 85, 187 and 27. With a quarter spare they need 43, 94 and
14 um; the last stays at the plan's 30 um. In the final run: west gap 17, channels 67, 146 and 57.

North room arithmetic: the nets of a channel turn east or west in the north group's strip, half a
side; between the first two channels 85 / 2 + 187 / 2 = 136 nets share one stretch. A um of height
holds 3.1 horizontal tracks at stage 10's adjustments (Metal3 0.5 and Metal5 0.85 of 2.38 each,
Metal5 less 4% for the straps), so 44 um.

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
final  b7ee85d   north room 44 um (commit 743dfb1)                     4       3       0       0       7
=====  ========  ===============================================  ======  ======  ======  ======  ======

Netlist '04:52' is ``build/synth/sundog_ebc.v`` of 04:52 UTC (sha256 ``3be036a7...30d7``), the RTL
before commit 16a2fd7; runs 1 to 3 read a copy of it. Run 1 is the region change alone on it. Run 4 (not listed: 57,060 tracks) let a
select decoder count as a band driver and pulled the register read multiplexer into the band; runs
6, 8 and 9 were stopped or not routed. Run 5 had 26 tracks over on Metal1. Runs 7 and 10 each hold
several changes at once, so their parts were not measured apart.

Run 16 is commit 07067fb, rerun from a clean result folder with the same figures.

Nets across the row: 1,446 (ref), 838 (run 3), 656 (run 7, at stage 8), 287 (final, at stage 9).

Report lines of the final run (``build/floorplan/try44/logs/10_global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          185114         75126           40.58%             0 /  1 / 4
    Metal3          327018        194215           59.39%             1 /  0 / 3
    Total          1855123        608314           32.79%             1 /  1 / 7
    [INFO GRT-9011] Tightest area (2505.6, 590.4) (2534.4, 619.2) um: 83% of what detailed routing
    can fill; 0.0% of the die is above 100%.

The 7 edges, one track each (``build/floorplan/try44/reports/10_congestion.rpt``): vertical at the
channels' north mouths, y 576 to 583 um, at x 1951.2 (middle channel, east side) and x 2656.8 to
2678.4 (the 30 um channel, three edges, 57 nets through it); horizontal in the north group's strip
at x 1188.0 (two edges, y 619 to 634) and x 2167.2 (y 619). In run 16 the 13 edges lay in the strip
and beside the middle channel in the slices; their nets were slice outputs and ``u_xdet`` pipeline
nets running along the band.

Die and utilization
-------------------

=====================================  ====================================================
figure                                 value (final run)
=====================================  ====================================================
die                                    3402.24 x 850.50 um (4:1), unchanged by the rework
utilization at the floorplan           51.81% (cells after scan estimate + macros)
utilization placed (stage 8)           54.43%
utilization after the clock tree       56.20%, (797,966 + 775,554) / 2,799,753 um2
north band                             249.48 um from y 589.68 um (slices from y 676.62 um)
accumulator row                        y 446.04 to 583.01 um, ``u_acc0`` at x 412.80 um
=====================================  ====================================================

The die did not grow. The band grew from 86.94 um to 249.48 um; the logic band gave the room, and
its cells fill 39% of the free area outside the regions (stage 6, ``GPL-0019``).

Timing
------

Placement (``runs/place_timing.txt``, slow corner, ideal clocks): func +0.521 ns, shift +5.928 ns,
capture +0.479 ns. After stage 9 (``build/floorplan/try44/reports/9_cts.txt``): setup +0.601 ns
(func and capture, slow), +5.881 ns (shift, slow); hold +0.100 ns or better in every scene.

Not checked
-----------

- Zero overflow was not reached; detailed routing, antennas and timing on global routes were not run.
- The stage-9 trunk reads the band's lower edge from the slice regions alone (``slice_*``), so the
  north group's strip counts as logic band for its taps; the tree's skew there was not read.
- The rules that find the readback multiplexer were judged on this netlist only (455 cells drawn in,
  3 kernel read bits of a shared gate among them); another synthesis may shape it otherwise.
- Per-channel widths rest on one run's nets by nearest gap; the final run's counts differ (67,
  146, 57: the 30 um channel gives 75 tracks for 57 nets and overflows at its mouth).
- Stage 10's layer adjustments were varied once only, in a scratch copy of the stage on run 16's
  database: Metal3 at 0.45 in place of 0.5 left 9 tracks over (Metal2 2, Metal3 7), against 13.
- The north room of 44 um and the channels were not re-sized from the final run's counts.
