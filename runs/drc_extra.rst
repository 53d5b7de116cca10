DRC with the kit's extra rules
==============================

The whole sign-off runs the kit's KLayout DRC deck without its extra rules (``[decks] extra_rules = false`` in ``signoff/sundog_ebc.toml``), as a release of over 10,000 cells does.
To know whether the layout meets them too, it was checked once with them on.

``signoff/drc_extra.toml`` includes the locked limits and repeats the design, files and macros of ``signoff/sundog_ebc.toml``.
It leaves out ``extra_rules = false``, which an including file cannot set again, and serves ``drc`` alone.

Run
---

Reference layout of 2026-12-23: the stage stamps hold the same inputs (RTL, flow scripts, constraints) as commit ``dffec02``; ``final.gds`` has SHA-256 ``1dfc2e2b...``, ``final.def`` ``477ab4e5...``.

::

    signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra -j 4

signoff 1.6d, started at 22:54 UTC.
Verdict lines::

    PASS  drc          3 of 3 items passed, 6256 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL sundog_ebc_drc_extra (not signed off): 1 passed; ...

Wall time 1 h 44 min, 3.6 GB of memory at most.
The deck ran 862 rules: 590 of the main deck and 272 extra ones.

Markers by rule
---------------

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers
     - time (s)
   * - main deck: wells (``nwell``, ``nbulay``)
     - 9
     - 0
     - 403
   * - main deck: front end
     - 41
     - 0
     - 507
   * - main deck: back end (``main``)
     - 540
     - 0
     - 566
   * - extra: wells, front end, devices, pads, seal ring, MIM (NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD, nSDB, EXTB, Sal, Cnt, CntB, npn, Rsil, Rppd, Rhi, nmosi, Sdiod, Pad, Seal, MIM, LBE)
     - 179
     - 0
     - 5,965
   * - extra: latch-up LU.a
     - 1
     - 0
     - 627
   * - extra: latch-up LU.d
     - 1
     - 0
     - 984
   * - extra: latch-up LU.d1
     - 1
     - 0
     - 1,001
   * - extra: latch-up LU.c, LU.c1
     - 2
     - 0
     - 3,446
   * - extra: metal (M1.c to M5.d, V1.b1 to V4.c1), metal fill (M1Fil to TM2Fil) and slits (Slt)
     - 88
     - 0
     - 689

Every report (``drc/*.lyrdb``) holds its rule categories and no item.
No marker class arises, so there is no cause to give and no fix to propose.

Limits
------

- The SRAMs are the kit's black boxes: the deck does not look inside them.
- Density rules were not run here; ``runs/density.rst`` has them.
- The extra-rule parts run on one core each; the longest took 99 minutes. A rerun on the release layout takes about as long.

Release layout
--------------

The layout that ``make gds`` built at ``b3ce13f`` (``final.gds`` SHA-256 ``aee64d13...``; the release commit builds the same file):

::

    signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra_r2 -j 4

Verdict lines::

    PASS  drc          3 of 3 items passed, 5616 s
            note: density was not checked
    SIGNOFF PARTIAL sundog_ebc_drc_extra (not signed off): 1 passed; ...

Wall time 1 h 34 min, with the whole sign-off and the flow running beside it. No marker in the main deck or the extra rules.

Release 1.2 layout
------------------

``signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra -j 4`` on the GDS that ``make gds`` built at ``c0a9ab9`` (release 1.2 layout, spare-cell islands included), started at 17:01 UTC beside other runs:

::

    PASS  drc          3 of 3 items passed, 8731 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and extra rules find no marker. Wall time 2 h 26 min, longer than on release 1.0's layout because other runs shared the machine.

Release 1.3 layout
------------------

``signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra -j 4`` on the GDS of the release 1.3 layout (stage ``13_1_revision`` on release 1.2's base, ``make gds`` at ``0f47f62``), started at 22:19 UTC beside other runs:

::

    PASS  drc          3 of 3 items passed, 7138 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and extra rules find no marker on the revised layout. Wall time 1 h 59 min.

Release 2.1 layout
------------------

``signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra -j 2`` on the GDS of layout run M4 (``make gds`` at ``ab7bd94`` in the work tree; the release run's clean clone built the same final DEF), started at 22:54 UTC beside the release run and CI:

::

    PASS  drc          3 of 3 items passed, 6051 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and extra rules find no marker. Wall time 1 h 41 min.

Release 2.2 layout
------------------

``signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra_n -j 3`` on the GDS of layout run N (``make gds`` at ``b040d78`` in a worktree, final DEF SHA-256 ``3f92bac0...``; the release run's clean clone built the same final DEF), started at 02:25 UTC beside the sign-off runs of the same layout:

::

    PASS  drc          3 of 3 items passed, 3422 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and extra rules find no marker. Wall time 57 min.
