Spare-cell islands: own checks and records
==========================================

Release 1.2 adds 81 spare-cell islands in stage 5_1, 21 of them with an island gate (18 in the first table, whose layout the runs below up to "Release 1.2 layout" read) (``sg13g2_slgcp_1``) and two spare flops (``sg13g2_sdfrbpq_1``).
The islands come from the island table and the mix table; ``tools/spare_islands.py`` and ``tools/spare_mix.py`` generate them.
Names: cells ``spare_iNN_<cell>_<k>``, tie nets ``spare_iNN_lo_<k>`` and ``spare_iNN_hi``, the island gate's output ``spare_iNN_gclk``.
This record covers the checks and views that read the islands in a placed or routed database.

A spare cell is *used* when an output drives a load, or an input pin is on a net not named ``spare_*``.
The island gate's CLK pin, on the ``clk_core`` selector's net or its tree, does not make it used; nor do the island flops' CLK pins on its output.
A tie cell is used when its net reaches a load outside its island.
``scripts/spare_util.tcl`` holds this rule and the reading of the two tables for all the scripts below.

Checks and views
----------------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it does
     - fails on
   * - ``make check-spares``, and in ``make checks`` (placed database; routed database under ``make own-checks-routed``)
     - ``scripts/check_spares.tcl``
     - rebuilds each island's cells, places and orientations from the two tables as stage 5_1 does, and compares them with the database; traces the inputs and clock pins; measures the reach and the spare area; lists the used spares with their nets
     - a missing cell, another master, a ``spare_*`` instance of no island; a cell not FIRM, not dont_touch, or off its table place or orientation; an open input, or an input on a ``spare_*`` net other than its island's tie nets; a tie net not driven by its island's tie-low; an island net (ties, gated clock) not dont_touch; an island gate whose CLK carries another clock than ``clk_core`` in func mode, or whose GCLK is not on ``spare_iNN_gclk``; a spare flop whose CLK is not on that net; a reach over 150 um
   * - ``make checks`` (scan part)
     - ``scripts/check_scan.tcl``
     - every rule of the scan check as before; lists the spare flops (count, names, used or not, chain); reads the spare flop mask file
     - an unused spare flop on a chain; a used spare flop on no traced chain and not in the mask file; a mask that leaves out a scan flop with a pin in the fan-out of the spare flop's Q; a mask entry that names no scan flop of the database; an unparsed or doubled line of the mask file
   * - ``make census``
     - ``scripts/census.tcl``
     - class ``spare`` for ``spare_*`` instances (count, area, masters); clock gates counted by class
     - an instance of no class or of two, as before
   * - ``make handoff-spares``, one of the views of ``make handoff``
     - ``scripts/spare_list.tcl``
     - writes ``build/handoff/sundog_ebc_spares.txt``: instance, cell, island, lower-left corner x and y in um, orientation as the DEF names it, and for a used spare each signal pin with its net
     - a database without spare cells; a spare cell whose island the table lacks
   * - ``make spares-picture``
     - ``flow/handoff/spares_picture.tcl``
     - draws ``doc/spares.png`` from the final DEF in OpenROAD's GUI mode on Qt's offscreen platform, with every ``spare_*`` cell highlighted (yellow) and wires, fill cells and names hidden
     - no spare cell in the DEF; no closing line in the log; a picture of 300 KB or more; a run over 10 minutes

Reach
~~~~~

Reach is the largest distance from a standard cell to the nearest island centre.
It is measured as ``tools/spare_islands.py`` chose the islands: a cell's point is its origin (the lower-left corner of its box), and an island's centre is its table corner plus half the size of the whole mix in two rows (48.48 x 7.56 um).
Standard cells are all cells but fill, decap, antenna diodes, tap cells, the SRAMs and the spare cells.
The registers of ``clk_core`` are the standard cells among ``all_registers -clock clk_core`` in func mode.
Both figures fail above 150 um; the islands were chosen for 145 um on release 1.1's routed layout.
The check lists the cells over the limit.
It also reports, without a limit, the reach of the ``clk_core`` registers to the nearest register island.

Spare flop mask file
~~~~~~~~~~~~~~~~~~~~

The file is ``flow/revision/spare_flop_masks.txt`` unless the settings define ``spare_flop_masks`` or ``SPARE_FLOP_MASKS`` names another (``make checks SPARE_FLOP_MASKS=FILE``).
An absent file is an empty list.
One line a spare flop: its name, then the scan flops that the capture test masks for it, or ``-`` for none; names as the chain description writes them, with or without its backslashes; ``#`` starts a comment line.
The scan check takes the scan flops with a pin in the fan-out of the spare flop's Q (``get_fanout -endpoints_only -flat``) and fails on each that the line leaves out.

Runs
----

The layouts:

- "layout 7d0a1ee": the placed and routed databases of the release 1.2 flow whose stage stamps hold the inputs of commit ``7d0a1ee`` (every stage, 1_floorplan to 14_final). ``8_detail_place.odb`` SHA-256 ``f17fa8757c37...``, ``final.odb`` ``d303677b73cc...``, ``final.def`` ``9079b871ae3c...``, chain description ``f8e3cdb90f72...``. The checks read copies in ``build/pnr``.
- "layout 1.1": release 1.1's routed layout (commit ``f0df0c5``), ``final.odb`` SHA-256 ``f44750a3bea4...``; it has no islands.

A copy in ``build/pnr`` is kept from being rebuilt with make's ``-o``: for example ``make checks -o build/pnr/8_detail_place.odb -o build/pnr/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - placed checks
     - ``make checks`` on layout 7d0a1ee's ``8_detail_place.odb``
     - floorplan check passes; scan check passes (6,293 scan flops chained in 8 chains of 779 to 792; 36 spare flops, none used, none chained; mask file absent); spare check **fails** on the reach alone
   * - routed checks
     - ``make checks CHECK_DB=build/pnr/final.odb CHECK_CHAINS_OUT=build/pnr/final_scan_chains.txt`` (the first step of ``make own-checks-routed``) on layout 7d0a1ee
     - floorplan check passes; scan check passes and writes the routed chain description; spare check **fails** on the reach alone
   * - spare check, routed
     - ``make check-spares`` on layout 7d0a1ee
     - the same as in the routed checks; report ``build/pnr/reports/check_spares_final.txt``
   * - census, routed
     - ``make census`` on layout 7d0a1ee
     - passes: 165,213 instances in 12 classes
   * - hand-off list
     - ``make handoff-spares`` on layout 7d0a1ee
     - 1,791 spare cells, none used; the list from ``8_detail_place.odb`` is the same line for line
   * - picture
     - ``make spares-picture`` on layout 7d0a1ee
     - ``doc/spares.png``, 900 x 225 pixels, 54,419 bytes
   * - release 1.1, spare check
     - ``make check-spares CHECK_DB=<layout 1.1>/final.odb``
     - **fails**: ``1791 spare cells of 1791 are missing``; exit 2 from make
   * - release 1.1, other checks
     - ``scripts/check_scan.tcl`` with layout 1.1's chain description; ``scripts/check_floorplan.tcl``; ``make census CENSUS_DB=<layout 1.1>/final.odb``
     - scan check passes, 0 spare flops, and writes the same chain description as release 1.1's but for the database path in its first line; floorplan check passes; census passes, 165,589 instances, class ``spare`` empty

Figures of the spare check (layout 7d0a1ee):

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - spare cells present, of 1,791
     - 1,791, none off its place
     - 1,791, none off its place
   * - island gates; spare flops
     - 18; 36
     - 18; 36
   * - used spares
     - 0
     - 0
   * - reach, all standard cells
     - 163.3 um (38,624 cells; 4 over 150 um)
     - 163.3 um (43,411 cells; 5 over 150 um)
   * - reach, registers of ``clk_core``
     - 150.5 um (5,877 registers; 1 over)
     - 150.5 um (5,877 registers; 1 over)
   * - reach of ``clk_core`` registers to a register island (no limit)
     - 393.4 um
     - 394.0 um
   * - spare area against the standard-cell area with the spares
     - 18,534.1 of 770,847.8 um2, 2.40%
     - 18,534.1 of 825,688.1 um2, 2.24%

Cells over the reach limit on the routed layout 7d0a1ee (the placed layout has the first four):

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - origin (um)
     - nearest island
     - distance
   * - ``_40815_``
     - ``sg13g2_buf_1``
     - 18.72, 563.22 (west edge)
     - ``spare_i01``
     - 163.3 um
   * - ``gen_slice[15].u_slice.smp_o_data[11]$_DFF_PP0_``
     - ``sg13g2_sdfrbpq_1``
     - 3516.00, 869.40 (north-east corner)
     - ``spare_i79``
     - 150.5 um
   * - ``rebuffer3403``
     - ``sg13g2_inv_4``
     - 1927.20, 347.76
     - ``spare_i48``
     - 150.2 um
   * - ``rebuffer3487``
     - ``sg13g2_inv_1``
     - 1930.56, 332.64
     - ``spare_i48``
     - 150.7 um
   * - ``clkbuf_leaf_13__00557_``
     - ``sg13g2_buf_8``
     - 42.24, 601.02 (west edge)
     - ``spare_i02``
     - 154.1 um

On layout 1.1, which the islands were chosen on, the same measure against the island table gives 149.0 um for all standard cells (``output9390`` to ``spare_i19``) and 144.7 um for the registers of ``clk_core``.

Census of the routed layout 7d0a1ee, the rows that the islands change:

.. list-table::
   :header-rows: 1

   * - class or line
     - instances
     - area (um2)
   * - spare cells
     - 1,791
     - 18,534.1
   * - standard cells without fill and physical cells (``std_cells``)
     - 45,202
     - 825,688.1
   * - the same without the spares (``design_cells``)
     - 43,411
     - 807,154.0
   * - clock gates (``sg13g2_slgcp_1``)
     - 2,046: 2,028 register groups' gates (clock-tree cells), 18 island gates (spares)
     -

Spare masters on that layout: 162 each of ``a22oi_1``, ``inv_1`` and ``nand2_1``; 81 each of ``buf_1``, ``buf_2``, ``dlygate4sd3_1``, ``mux2_1``, ``nand3_1``, ``nor2_1``, ``nor3_1``, ``o21ai_1``, ``tiehi`` and ``xnor2_1``; 441 ``tielo``; 36 ``sdfrbpq_1``; 18 ``slgcp_1``.

Seen to fail
------------

``tests/spares/bad_copies.tcl`` writes the bad inputs from a database of the flow (``BAD_DB=build/pnr/final.odb BAD_DIR=build/bad_final $PNR -exit tests/spares/bad_copies.tcl``); the runs below are on the copies of layout 7d0a1ee's ``final.odb``.
The same copies of ``8_detail_place.odb`` gave the same verdicts in the scan and spare checks.

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - result
   * - ``spare_used.odb``: ``spare_i07_sdfrbpq_1_0``'s Q drives ``_30432_/A`` on a new net ``eco_spare_q``; no mask file
     - ``make checks CHECK_DB=build/bad_final/spare_used.odb SPARE_FLOP_MASKS=build/bad_final/no_such_file.txt``
     - scan check fails: ``spare flop spare_i07_sdfrbpq_1_0 is used, on no chain and not in ...``; exit 2 from make
   * - the same copy, mask file with the flop and 31 of the 32 scan flops in its fan-out (``masks_short.txt``)
     - ``make checks ... SPARE_FLOP_MASKS=build/bad_final/masks_short.txt``
     - scan check fails: ``its mask ... lacks 1 of the 32 scan flops in its fan-out, such as thresh_rd_data[9]$_DFF_PP0_``
   * - the same copy, mask file with all 32 (``masks_good.txt``)
     - ``make checks ... SPARE_FLOP_MASKS=build/bad_final/masks_good.txt``
     - scan check passes: ``used, on no chain, masked (32 flops masked, 32 in its fan-out)``; the spare check that follows lists the flop as used, ``Q=eco_spare_q CLK=spare_i07_gclk RESET_B=spare_i07_lo_3 SCD=spare_i07_lo_4 D=spare_i07_lo_4 SCE=spare_i07_lo_4``, and fails on the layout's reach alone
   * - ``spares_bad.odb``: ``spare_i10_nand2_1_0`` moved 4.80 um east, ``spare_i20_inv_1_1`` removed
     - ``make check-spares CHECK_DB=build/bad_final/spares_bad.odb``
     - fails: ``spare_i10_nand2_1_0 stands at 384.96 158.76 MX, its table place is 380.16 158.76 MX`` and ``1 spare cells of 1791 are missing, such as spare_i20_inv_1_1``, beside the two reach failures of the layout itself; exit 2 from make
   * - ``census_bad.odb``: ``spares_bad.odb`` with the island gate ``spare_i07_slgcp_1_0`` renamed ``spare_i07_gate.u_cell``, a name of the clock class too
     - ``make census CENSUS_DB=build/bad_final/census_bad.odb``
     - fails: ``two classes: spare_i07_gate.u_cell (sg13g2_slgcp_1): clock, spare``; exit 2 from make
   * - layout 1.1 (no islands)
     - ``make check-spares`` as above; ``SPARE_LIST_DB=<layout 1.1>/final.odb $PNR -exit scripts/spare_list.tcl``; ``make spares-picture PNR_DIR=build/r11 -o build/r11/final.odb -W flow/handoff/spares_picture.tcl`` with layout 1.1's ``final.def`` in ``build/r11``
     - spare check fails (all 1,791 missing); the list fails, ``no spare cell (spare_*)``, exit 1; the picture fails, ``no spare cell (spare_*) in build/r11/final.def``, exit 2 from make, and ``doc/spares.png`` stays as it was

Open and limits
---------------

- The reach fails on layout 7d0a1ee: 5 cells of the routed layout lie 150.2 to 163.3 um from the nearest island, 2 of them at the west edge between ``spare_i01`` and ``spare_i02``. The island table was chosen on release 1.1's placement; release 1.2's placement put these cells elsewhere. Until the islands or the limit change, ``make checks``, and so ``make ci`` and ``make own-checks-routed``, fail there.
- ``tools/spare_islands.py`` leaves out the cells that no legal island place reaches within 145 um and prints them; its table header still states the reach to every standard cell. On layout 1.1 it leaves out 18 cells at the bottom edge near x = 780 to 814 um, 147.4 um from the nearest place.
- By the rule of a used spare, a spare flop on a chain has its SCD pin on a design net and is used; the rule "an unused spare flop on a chain fails" stands as a guard and cannot be seen to fail on a database.
- The mask covers the fan-out of the spare flop's Q up to the next registers; an SRAM in that fan-out passes the unknown value on to what reads it later, which the mask does not follow.
- The capture test reads its mask lists by first field; the spare flop mask file puts the spare flop first and is not one of its lists.
- The registers of ``clk_core`` are those that ``all_registers`` gives; the combinational cells of that domain count only among all standard cells.
- The island gate's clock is checked by the clocks that reach its CLK pin in func mode, on the placement estimate; the islands' own flops get no clock through the gate, whose GATE and SCE are tied low, so their CLK is checked by net name and driver.
- The picture is drawn at 900 pixels across, where the viewer shows the regions, the SRAMs and the highlighted islands but not the other standard cells; at 1,000 pixels and more it draws all cells and the file passes 300 KB.

Release 1.2 layout
------------------

The first table (``7a0e294``) left 5 cells over 150 um on the layout built with it (163.3 um at the west edge, run "Routed checks" above). The island table was generated again to cover the cells of release 1.1's layout and of that layout together (``142dead``): 81 islands, 21 with flops. On the layout that ``make gds`` built at ``c0a9ab9`` (release 1.2), ``make check-spares``:

- spare cells: 1,806 expected, 1,806 present, 0 missing, 0 off their table place; 21 island gates, 42 spare flops; used spares: 0;
- reach, all standard cells (42,786): 148.2 um, ``output9461`` to ``spare_i20``; 0 over 150 um;
- reach, registers of ``clk_core`` (5,877): 145.9 um, ``gen_slice[5].u_slice.smp_o_data[3]`` to ``spare_i33``;
- reach, registers of ``clk_core`` to a register island: 378.1 um (no limit);
- area: 19,051.2 um2 of 819,622.5 um2 of standard cells, 2.32%;
- ``check_spares: pass``.

The routed scan check on the same layout: 6,293 scan flops chained in 8 chains of 778 to 795, 42 spare flops on no chain, none used. ``make handoff-spares`` lists 1,806 cells; ``doc/spares.png`` is the picture of this layout.
