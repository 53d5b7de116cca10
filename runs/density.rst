Density rules on the block alone
================================

The whole sign-off run leaves out the kit's density rules, which a plain block does not need.
To know what the chip's fill step must add, the same layout was checked with them once: ``signoff run runs/density.toml --only drc``, on the GDS that ``make gds`` built from commit ``ba16f19`` (the layout of ``26d02c8``; stage 14 rewrote only the SPEF files).
``runs/density.toml`` is the sign-off configuration with ``[decks] density = true``.

The block has filler cells but no Activ, poly or metal fill, so the global minimum densities fail on every layer but GatPoly.
The figures are the deck's density table, over the whole die of 3552.96 x 888.30 um:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - kit's range
     - rule
   * - Activ
     - 33.69%
     - 35% to 55%
     - AFil.g fails
   * - GatPoly
     - 24.25%
     - at least 15%
     - passes
   * - Metal1
     - 26.34%
     - 35% to 60%
     - M1.j fails
   * - Metal2
     - 14.57%
     - 35% to 60%
     - M2.j fails; M2Fil.h (25% in any 800 x 800 um window) fails in 16 windows
   * - Metal3
     - 20.66%
     - 35% to 60%
     - M3.j fails; M3Fil.h fails in 15 windows
   * - Metal4
     - 14.21%
     - 35% to 60%
     - M4.j fails; M4Fil.h fails in 16 windows
   * - Metal5
     - 16.73%
     - 35% to 60%
     - M5.j fails; M5Fil.h fails in 16 windows
   * - TopMetal1
     - 5.73%
     - 25% to 70%
     - TM1.c fails
   * - TopMetal2
     - 0.00%
     - 25% to 70%
     - TM2.c fails; TopMetal2 is reserved for the chip

Verdict line: ``SIGNOFF FAIL sundog_ebc (not signed off): 0 passed; failed: drc`` (3 of 15 items passed, 676 s, 4 threads).
The other rules of the main deck pass, as in the whole run.

No fill was added to the block.
TopMetal2 cannot be filled inside the block, and the global rules are judged over the whole chip, so fill is left to the chip (``doc/integration.rst``, "Known limits").
Fill in Metal1 to Metal5 adds coupling that the block's extracted timing does not include; the chip's timing after fill must be run on parasitics extracted with it.

Release 1.2 layout
------------------

``signoff run runs/density.toml --only drc --out build/signoff/density -j 4`` on the GDS that ``make gds`` built at ``c0a9ab9`` (release 1.2 layout), 1,672 s beside other runs: ``SIGNOFF FAIL`` on ``drc``, 3 of 16 items passed. The rules that failed on release 1.0's layout fail again, and M1Fil.h (Metal1 in any 800 x 800 um window) fails in 2 windows as well; the block still carries no fill.

.. list-table::
   :header-rows: 1

   * - layer
     - density, release 1.2
     - rule
   * - Activ
     - 33.58%
     - AFil.g fails
   * - GatPoly
     - 24.40%
     - passes
   * - Metal1
     - 26.15%
     - M1.j fails; M1Fil.h fails in 2 windows
   * - Metal2
     - 14.38%
     - M2.j fails; M2Fil.h fails in 16 windows
   * - Metal3
     - 20.13%
     - M3.j fails; M3Fil.h fails in 15 windows
   * - Metal4
     - 13.80%
     - M4.j fails; M4Fil.h fails in 16 windows
   * - Metal5
     - 16.05%
     - M5.j fails; M5Fil.h fails in 16 windows
   * - TopMetal1
     - 5.73%
     - TM1.c fails
   * - TopMetal2
     - 0.00%
     - TM2.c fails; TopMetal2 is reserved for the chip

Release 1.3 layout
------------------

``signoff run runs/density.toml --only drc --out build/signoff/density -j 4`` on the GDS of the release 1.3 layout (stage ``13_1_revision`` on release 1.2's base, ``make gds`` at ``0f47f62``), 1,449 s beside other runs: ``SIGNOFF FAIL`` on ``drc``, 3 of 16 items passed, the same rules and windows as on release 1.2. Activ and GatPoly are release 1.2's (33.58% and 24.40%, equal as the base layers are); the revision's wires raise Metal1 to 26.16%, Metal2 to 14.39%, Metal3 to 20.16%, Metal4 to 13.82% and Metal5 to 16.06%; TopMetal1 stays 5.73%. The chip keeps its base-layer fill from release 1.2 and redoes only its metal fill (``doc/integration.rst``, Release 1.3).
