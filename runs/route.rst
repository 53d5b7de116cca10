Routing run of sundog_ebc
=========================

Run of 2026-12-23, scripts at commit 58f8851. Input: ``build/pnr/9_cts.odb`` written at 05:47 by
``flow/9_cts.tcl`` (then uncommitted), SHA-256 ``ab51adc3...36bca4``. Stage 10 ran in a copy of the
result folder (``PNR_DIR=/tmp/route_real2/pnr``); its log and congestion report are kept in
``build/route/stage9_0547/``.

Stages
------

Names as numbered since the post-route ECO stage came in; this run's scripts named the fill and
final stages ``12_fill`` and ``13_final``.

=====================  =============================================================  ==============
stage                  what it does                                                   state
=====================  =============================================================  ==============
10_global_route        Metal1 to Metal5 for signals and clocks; adjustments 0.65       stopped: overflow
                       (Metal2), 0.5 (Metal3), 0.15 (Metal4, Metal5); stops on
                       overflow; timing repair on global routes; antenna diodes
11_detail_route        8 threads, seed 0; diodes and routing again while antenna      not run
                       violations remain (3 rounds); fails on markers, antennas or
                       wiring faults, keeping ``11_detail_route_failed.odb``
12_eco                 repair of slew, load, setup and hold on extracted wires        not in scripts
                       (added after this run)
13_fill                ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``; no decap cells      not run
14_final               ``final.odb``, ``final.def``, ``final.v``, mode SDCs, SPEF of   not run
                       slow (max RC), typ (nom), fast (min) corners
gds                    ``scripts/merge_gds.py``: final DEF with the kit's cell and     not run
                       SRAM GDS
handoff                GDS, abstract LEF, Liberty model per corner, netlist, SPEF,     not run
                       mode SDCs in ``build/handoff/``
=====================  =============================================================  ==============

Figures
-------

================================  ==========================================
figure                            value
================================  ==========================================
global route overflow             23,873 tracks (limit 0)
overflow by layer                 Metal2 11,262; Metal3 3,227; Metal4 8,780; Metal5 604
vertical share of the overflow    20,042 tracks, over the accumulator row
global route wire length          5,577,320 um, 306,266 vias, 49,102 nets
nets across the accumulator row   1,446 (north band to logic band, y 604.8 to 741.77 um)
detailed route markers            not reached
antenna violations                not reached
worst setup and hold              not reached (the stage stops before timing)
================================  ==========================================

The stage-9 database of 05:13 overflowed by 25,970 tracks in the same run.

Report lines (``build/route/stage9_0547/10_global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          181758         82859           45.59%             0 / 15 / 11262
    Metal4          523766        127236           24.29%             0 /  5 / 8780
    Total          1944778        627769           32.28%            17 / 20 / 23873
    [INFO GRT-9011] Tightest area (2361.6, 604.8) (2390.4, 633.6) um: 400% of what detailed
    routing can fill; 10.8% of the die is above 100%.
    Error: 10_global_route.tcl, 84 global route: global routing overflows by 23873 tracks

Cause
-----

The accumulator SRAMs block Metal1 to Metal4, and Metal5 runs east-west, so no signal crosses
the row over them. The 1,446 crossing nets pass through the three 35 um channels and the west
gap. At the adjustments above a 35 um channel holds about 88 vertical tracks on Metal2 and
Metal4 together (73 tracks a layer at 0.48 um, times 0.35 and 0.85).
Without any adjustment the overflow stays at 14,375 tracks (placement of 05:13, stock clock tree).

Trial floorplans
----------------

Settings changed in scratch copies of the flow, not committed; stage 9 replaced by a stock
``clock_tree_synthesis``; global route with the adjustments above.

===================  ================  ==================  =============================
utilization target   macro channel     core width          global route overflow
===================  ================  ==================  =============================
0.52 (specified)     35 um             3,366.72 um         25,148 tracks
0.52                 130 um            3,366.72 um         17,410 tracks
0.52                 160 um            3,366.72 um         14,552 tracks
0.45                 245 um            3,624.00 um         1,001 tracks
0.40                 300 um            3,835.20 um         586 tracks (die edges and pins)
===================  ================  ==================  =============================

On the 0.40 trial the later stages ran end to end in the scratch copy: detailed routing took
55 s on 8 threads and left 68 Metal3 spacing markers, all at groups of north-edge pins placed
0.48 um apart ("more nets than tracks"); the antenna rounds cleared 252 violations with 13
diodes; fill, final views, GDS (452,039 vias streamed) and the hand-off views were written.
