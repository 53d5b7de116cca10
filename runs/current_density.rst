Supply current density
======================

Sign-off's ``ir`` check solves the static drop of each supply net and writes the current of every resistor of its grid model to ``ir/NET.current.csv``; it judges no current density.
``make current-density`` runs ``scripts/check_current_density.py`` on those files and holds every wire segment and via to the kit's DC limits.

Limits
------

The limits are those of the SG13G2 Process Specification, Rev. 1.2, section 2.15, "Maximum Current Densities".
The technology LEF's ``DCCURRENTDENSITY`` values serve as a cross check: all 13 that it gives (Metal1 to TopMetal2, Via1 to TopVia2) equal the table, and the script fails on a difference.
The LEF lacks the narrow-line currents, which come from the process specification alone.

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - narrow lines
   * - Metal1
     - 1 mA/um
     - 0.36 mA for widths of 0.16 to 0.36 um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.6 mA for widths of 0.2 to 0.3 um
   * - TopMetal1, TopMetal2
     - 15 mA/um, 16 mA/um
     -
   * - Via1 to Via4
     - 0.4 mA a cut
     -
   * - TopVia1, TopVia2
     - 1.4 mA a cut, 10 mA a cut
     -

The process specification states these limits for 11 years at 105 C.
It gives none at 125 C, and the check uses the 105 C values unscaled.
``CURRENT_LIMIT_SCALE`` multiplies every limit, for a derating to another temperature or lifetime.

Method
------

- Each wire row takes the width of the narrowest supply shape on its layer that holds both of its nodes: a special wire of ``final.def`` (rails of 0.44 um, Metal5 straps of 2.0 um, TopMetal1 straps of 2.2 um, patches) or a supply pin of an SRAM (the kit's SRAM LEF, placed as the DEF places the macro).
- A wire row in no such shape lies in a standard cell's own supply pin. It is held to the layer's narrow-line limit, the lowest the kit gives for any width.
- Each via row goes to the nearest via of its cut layer in the DEF, within 1.5 um of one of its nodes; the model puts via nodes on its own node grid, at most 0.965 um from the via on this layout. Rows that go to one via add up, and the via's cuts share the sum evenly.
- The ``ir`` model feeds every TopMetal1 strap along its whole length, so TopMetal1 carries no current there. As a bound, each strap is also taken as fed at one end: it then carries the sum of its TopVia1 currents.
- A row that is not understood, a via row with no via within reach, a missing file and a difference from the LEF fail the check.

Run
---

Reference layout of 2026-12-23 (stage inputs as at commit ``dffec02``; ``final.def`` SHA-256 ``477ab4e5...``).

- ``signoff run signoff/sundog_ebc.toml --only ir --out build/signoff/ir -j 4``: ``PASS ir``, 0.086% drop on ``VDD`` and 0.075% on ``VSS``, 71.2 mW at the typical corner (1.2 V) with the bench's workload activity, 470 s wall for the run.
- ``make current-density``: ``current-density: pass``, 0 faults, in 19 s.

Both nets carry 59.36 mA through TopVia1, the power over the supply voltage.
``VDD`` has 306,051 rows, 22,414 of them in cell pins; ``VSS`` has 299,521, 26,018 in cell pins.

.. list-table:: Worst row by layer, both nets
   :header-rows: 1

   * - layer
     - worst
     - limit
     - ratio
     - where
   * - Metal1
     - 0.0473 mA
     - 0.44 mA (0.44 um rail)
     - 0.108
     - ``VSS`` rail at y = 842.94 um, x = 2290.4 um
   * - Metal4
     - 0.0522 mA
     - 8.84 mA (4.42 um SRAM pin)
     - 0.006
     - ``VDD`` pin at x = 1572.9 um
   * - Metal5
     - 0.0680 mA
     - 4.0 mA (2.0 um strap)
     - 0.017
     - ``VDD`` strap at y = 520.7 um, east end
   * - TopMetal1, as modelled
     - 0 mA
     - 33 mA (2.2 um strap)
     - 0
     - fed along its length
   * - TopMetal1, fed at one end
     - 1.535 mA
     - 33 mA
     - 0.047
     - ``VSS`` strap at x = 2442.9 um
   * - Via1 to Via4
     - 0.0112 mA a cut
     - 0.4 mA
     - 0.028
     - ``VDD`` stack of 5-cut vias at (61.48, 453.60) um
   * - TopVia1
     - 0.0432 mA a cut
     - 1.4 mA
     - 0.031
     - ``VDD`` 2-cut via at (1195.48, 521.40) um

The worst ratio is 0.108, on a Metal1 rail.
The check would pass with every limit derated to 0.108 of its 105 C value.

Seen to fail
------------

- ``make current-density CURRENT_LIMIT_SCALE=0.05``: 2,085 faults, ``current-density: fail``, exit 2 from make.
- A current file with a row whose current reads ``abc``: ``row not understood``, ``current-density: fail``.
- ``make current-density IR_OUT=build/none``: the missing file is named, exit 2.

Limits of the check
-------------------

- The currents are those of the ``ir`` check: static, at the typical corner and the workload's average power. Peak and RMS currents of signal and clock wires are not checked.
- The chip's real feed points are not known. The one-end bound holds while the chip feeds every strap; a chip that feeds only some straps sends more current through those. TopVia2 and TopMetal2 are the chip's and are not checked.
- A via array's cuts are taken to share its current evenly.

Release layout
--------------

``make current-density IR_OUT=build/signoff/final`` on the currents of the whole sign-off at ``c3c6981`` (layout built at ``b3ce13f``, 71.04 mW at the typical corner): pass, 0 faults. Worst ratios to the limits: Metal1 rail 0.116 (``VDD``) and 0.105 (``VSS``); Metal5 0.017; SRAM Metal4 pins 0.006; Via1 to Via4 0.025 a cut; TopVia1 0.021 a cut; TopMetal1 fed at one end 0.047. ``make signoff`` runs the check on the release run's currents.
