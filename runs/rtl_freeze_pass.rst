Full pass at RTL freeze
=======================

The RTL of commit ``a0e06fd`` is frozen, and the outline is fixed at 229 rows and 7,360 sites (3552.96 x 888.30 um). The layout was built by ``make gds`` from commit ``26d02c8`` and judged by ``signoff run signoff/sundog_ebc.toml --record`` (``runs/signoff.csv``).

RTL changes and their reason
----------------------------

The whole sign-off of the first full pass missed setup at the slow corner in func and capture:

::

    fail setup/func/slow_1p08V_125C: -0.082409 ns (at least 0), u_regs.thresh_chan[1]$_DFFE_PP0P_/Q to u_regs.ack_rdata[21]$_DFFE_PP0P_/D
    gen_slice[4].u_slice.pending$_DFFE_PP0P_/Q to u_xdet.div_den[10]$_DFF_PP0_/D   -0.0220 slack (VIOLATED)

- The selected threshold is now registered after the readback multiplexer (``thresh_rd_data``), and ``ebc_regs`` waits one core cycle for it. A ``THRESH`` read still ends in the seventh APB access-phase cycle in every bench run.
- ``ebc_xdet`` picks the lowest pending channel in groups of four slices, then across the groups. The function is unchanged, and the synthesis equivalence proof passes.

Flow findings
-------------

- Extraction. Stages 11 and 13 extracted with the kit's ``*.magic.rules`` files, which are written for another extractor. They read about 0.9 fF a um of wire and gave -7.4 ns routed setup where the pattern rules give +0.8 ns. Every corner now uses the pattern rules, as sign-off does.
- Post-route ECO (stage ``12_eco``). It repairs slew, capacitance, setup and hold on extracted wires (capacitance x1.12 at the slow corner, x0.88 at the fast), with the scan-enable tree freed of its case analysis, and routes the changed nets again. On this layout it took 10 slew and 1 capacitance misses to 0, and setup from -0.071 to +0.315 ns.
- Scan shift balance. Stage 9 delays the link and APB trees to the core tree's arrival on placement estimates, which put the core tree about 0.5 ns later than routed. The routed shift skew was 0.922 ns at the slow corner against 0.6. The ECO stage now takes delay buffers off the end of each chain on the extracted wires (4 of 10 for ``clk_link``, 5 of 14 for ``clk_apb``); shift skew became 0.467 ns.
- A ring of wire on net ``_07076_`` came back through three reroutes: it runs through the U-shaped ``A2`` pin of an ``sg13g2_a21oi_2``. From the second round stage 11 moves the cell at the ring two sites, and the ring went.
- ``clk_scan`` meets one buffer at its pin (stage 9).

Results
-------

==========================================  ================  ================
item                                        first full pass   this pass
==========================================  ================  ================
die (um)                                    3402.24 x 850.50  3552.96 x 888.30
utilization, routed                         56.70%            52.51%
setup slack, slow corner (sign-off)         -0.082 ns         +0.390 ns
hold slack (sign-off)                       +0.043 ns         +0.110 ns
pins over the slew limit (sign-off)         56                0
pins over the capacitance limit             1                 0
shift skew, slow corner (own report)        not measured      0.467 ns
clock latency, slow (sign-off)              2.53 ns           2.03 ns
==========================================  ================  ================

The own clock report (``make clock-report-routed``) passes at the slow, typical and fast corners in every mode on the SPEF of each corner. ``make utilization`` gives 52.51% (target 52% +/- 2 points). ``make checks``: chains of 781 to 789 flops (spread 1.02%), floorplan checks pass. ``make scan-flush`` on the placed netlist: 16 passed.

The whole sign-off gives ``SIGNOFF PASS`` (29 checks pass), excerpt in ``runs/signoff_26d02c8.txt``:

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS sundog_ebc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On the routed netlist, ``make scan-flush SCAN_NETLIST=build/pnr/final.v`` gives 16 passed and ``make xcheck XCHECK_NETLIST=build/pnr/final.v`` 8 passed. ``make handoff`` was not run on this layout.
