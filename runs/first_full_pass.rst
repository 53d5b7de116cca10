First full pass of sundog_ebc
=============================

The layout of commit 3e313de, routed by ``make gds``, judged by one whole sign-off run: ``signoff run signoff/sundog_ebc.toml --out build/signoff_full -j 12`` (signoff 1.6d), modes func, shift and capture, corners slow, typical and fast. The run took 10 minutes.

Route
-----

Global routing on Metal1 to Metal5 had no overflow before timing repair, and 7 tracks after it, each in a single gcell at a channel mouth or the link gap. Detailed routing left 0 router markers and 0 antenna violations (18 diodes); 2 nets with a ring of wire were routed again alone. The GDS merge placed 156,022 instances.

Before the routing stages read each mode's SDC after its scenes existed, capture showed a false hold miss of 2.03 ns at global route (``apb_psel`` to ``u_apb.state[1]`` against shift's clk_scan reference), and hold repair added 6,550 buffers that overflowed the router. The order now follows stage 9.

Verdict lines
-------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 13 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 57 s
    FAIL  crossings    11 of 12 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  macros       11 of 11 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 138 s
    FAIL  electrical   18 of 28 items passed, 143 s
    PASS  corners      15 of 15 items passed, 144 s
    FAIL  slack        60 of 63 items passed, 147 s
    FAIL  gatesim      9 of 18 items passed, 206 s
    ERROR power        0 of 1 items passed, 212 s
    ERROR ir           0 of 1 items passed, 212 s
    PASS  routing      6 of 6 items passed, 306 s
    PASS  mutants      2 of 2 items passed, 309 s
    PASS  constrained  26 of 26 items passed, 339 s
    FAIL  clocks       24 of 27 items passed, 339 s
    PASS  exceptions   3 of 3 items passed, 340 s
    PASS  sdc          32 of 32 items passed, 340 s
    PASS  rtl          7 of 7 items passed, 424 s
    PASS  lvs          11 of 11 items passed, 532 s
    PASS  drc          3 of 3 items passed, 603 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_lanes=2 bench_edge_interval=18.261 bench_head_to_write=7 synth_cells=34020 die_area_um2=2.8936e+06 core_area_um2=2.7998e+06 cell_area_um2=8.155e+05 wire_length_um=4.4871e+06 period_ns=6.998 setup_slack_ns=-0.022039 hold_slack_ns=-0.013295 timed_endpoints=45759 exceptions=43 excepted_endpoints=25578 max_delays_ns=74.998 edge_interval_at_four_lanes=9.1305
    SIGNOFF FAIL sundog_ebc (not signed off): 22 passed; failed: gatesim, crossings, power, ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Failing items
-------------

::

    fail synchroniser/u_apb.req: u_qin.head_gray[8] to u_qin.u_head_gray_sync.sync_stage1[8]: stage 1 of 2 (u_qin.u_head_gray_sync.sync_stage1[8]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_7, u_qin.u_head_gray_sync.sync_stage2[8]
    fail port_buffers: 89 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], apb_paddr[12], apb_paddr[2], apb_paddr[4] and 84 more
    fail setup/func/slow_1p08V_125C: -0.022039 ns (at least 0), gen_slice[4].u_slice.pending$_DFFE_PP0P_/Q to u_xdet.div_den[10]$_DFF_PP0_/D; 1 of 6710 endpoints miss, by 0.02204 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.013295 ns (at least 0), lnk_i_data[12] to u_link_rx.slice_data[12]$_DFFE_PP0P_/D; 1 of 12526 endpoints miss, by 0.01329 ns in all
    fail setup/capture/slow_1p08V_125C: -0.022039 ns (at least 0), gen_slice[4].u_slice.pending$_DFFE_PP0P_/Q to u_xdet.div_den[10]$_DFF_PP0_/D; 1 of 6712 endpoints miss, by 0.02204 ns in all
    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: run workload, 31886 errors, after: ERROR at 194978.276 ns: tst_so is 01000000, driven low in the RTL (section 1); see /var/cache/sundog_ebc/build/signoff_full/gatesim/final/run.test=workload.seed1.log
    fail final/test=close: fails from seed1, seed2, seed3, ones: BENCH FAIL: run close, 11903 errors, after: ERROR at 195230.204 ns: tst_so is 00000010, driven low in the RTL (section 1); see /var/cache/sundog_ebc/build/signoff_full/gatesim/final/run.test=close.seed1.log
    fail final/test=window: fails from seed1, seed2, seed3, ones: BENCH FAIL: run window, 25799 errors, after: ERROR at 195230.204 ns: tst_so is 00000010, driven low in the RTL (section 1); see /var/cache/sundog_ebc/build/signoff_full/gatesim/final/run.test=window.seed1.log
    fail final/test=fullqueue: fails from seed1, seed2, seed3, ones: BENCH FAIL: run fullqueue, 8118 errors, after: ERROR at 195230.204 ns: tst_so is 00000010, driven low in the RTL (section 1); see /var/cache/sundog_ebc/build/signoff_full/gatesim/final/run.test=fullqueue.seed1.log
    fail final/test=crossing: fails from seed1, seed2, seed3, ones: BENCH FAIL: run crossing, 12066 errors, after: ERROR at 186489.702 ns: tst_so is 10000000, driven low in the RTL (section 1); see /var/cache/sundog_ebc/build/signoff_full/gatesim/final/run.test=crossing.seed1.log
    fail final/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL: run apb, 6903 errors, after: first access after reset: INFO read failed after 2 cycles; see /var/cache/sundog_ebc/build/signoff_full/gatesim/final/run.test=apb.seed1.log
    fail final/test=corestop: fails from seed1, seed2, seed3, ones: BENCH FAIL: run corestop, 7140 errors, after: time-out: write with clk_core stopped ended with apb_pslverr after 65 access cycles; see /var/cache/sundog_ebc/build/signoff_full/gatesim/final/run.test=corestop.seed1.log
    fail slew/func/slow_1p08V_125C: 43 pins over; worst scan_enable_buf_2_0/A 4.484 ns (at most 1), scan_enable_buf_2_1/A 4.464 ns (at most 1)

Diagnosis
---------

- ``slack``: the detector's pick runs from the 16 slices' ``pending`` flags, spread over 3.4 mm of the north band, through the priority logic to the divider's operand registers in one cycle. A registered request vector in ``ebc_xdet`` shortens it. The hold miss is one input port in shift at the fast corner, which the flow's hold repair does not see because it repairs in func and capture only on the ports.
- ``crossings``: the stitcher keeps a chain from ending on a synchronizer's first stage but can put a lockup latch after one.
- ``clocks``: the controllers' own flops take the clock port net directly.
- ``electrical``: the flow buffers no port; the scan-enable tree's top nets cross the accumulator row unbuffered.
- ``gatesim``, ``power``, ``ir``: the bench required ``tst_so`` to stay low, as in the RTL. After stitching it shows each chain's last flop, so every run on the final netlist failed. The bench now checks only that it is at a known level.

Not checked in this run: the power figure and the IR drop (no activity, above).

Own checks on ``build/pnr/final.v`` afterwards: ``make scan-flush`` 16 passed, 0 failed (8 chains of 782 and 783 flops, Verilator and the four-state simulator); ``make xcheck`` 8 passed, 0 failed (no control output unknown after reset).

Second run, with the flow fixes
-------------------------------

The stitcher keeps each synchronizer's first stage directly before its second; the controllers' own flops hang behind one buffer on each clock port net; every signal port has a buffer; the scan-enable tree has stronger upper levels. The layout built from commit 881eac1 (the flow and RTL of merge commit 0f50c71) was judged by ``signoff run signoff/sundog_ebc.toml --record`` (``runs/signoff.csv``).

::

    SIGNOFF FAIL sundog_ebc (not signed off): 26 passed; failed: slack, electrical
    fail setup/func/slow_1p08V_125C: -0.082409 ns (at least 0), u_regs.thresh_chan[1]$_DFFE_PP0P_/Q to u_regs.ack_rdata[21]$_DFFE_PP0P_/D; 5 of 6710 endpoints miss, by 0.1666 ns in all
    fail slew/func/slow_1p08V_125C: 56 pins over; worst load_slew22389/A 1.747 ns (at most 1), scan_enable_buf_3_0/A 1.744 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_qout.u_ram.u_macro/A_DOUT[0] 71.28 fF (at most 64)
    figures: power_mw=70.828 setup_slack_ns=-0.082409 hold_slack_ns=0.042536 wire_length_um=4.4419e+06

==================  ===========  ===========
item                first run    second run
==================  ===========  ===========
checks passed       22           26
setup slack (ns)    -0.022       -0.082
hold slack (ns)     -0.013       +0.043
ports unbuffered    89           1 (clk_scan)
worst slew (ns)     4.484        1.747
crossings           1 failing    pass
clocks              3 failing    pass
gatesim             9 failing    pass
power, ir           no run       70.8 mW, 0.13%
==================  ===========  ===========

The setup miss moved to the threshold readback path, whose multiplexer stands in the north band and whose select and result cross the accumulator row in one cycle. The own clock report fails at the fast corner on this layout: shift-mode port flops on clk_scan lie 0.313 ns from their mean against 0.3.
