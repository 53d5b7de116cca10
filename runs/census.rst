Cell census of the routed layout
================================

``make census`` runs ``scripts/census.tcl`` in the router on ``build/pnr/final.odb``.
It counts every instance by class, from the names and masters that synthesis and the flow's stages give.
An instance of no class, or of more than one, fails the script.
The report is ``build/pnr/reports/census.txt``.

The first run below is on the reference layout of 2026-12-23 (release 1.0 work): the stage stamps of ``build/pnr`` hold the same inputs (RTL, flow scripts, constraints) as commit ``dffec02``.
``final.def`` has SHA-256 ``477ab4e5...``, ``final.gds`` ``1dfc2e2b...``.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - instance names
     - masters
     - added by
   * - synthesized logic
     - the synthesis tool's ``_N_`` and ``...$_DFF...`` names; RTL cell instances ``u_*.u_cell``
     - any cell but ties and physical cells
     - synthesis; stage 4 swaps flops for their scan twins under the same name
   * - tie cells
     - any but ``spare_*``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - stage 1 (one a load), stage 7 (lockup resets)
   * - scan-enable buffers
     - ``scan_enable_buf_*``
     - ``sg13g2_buf_*``
     - stage 7
   * - lockup latches
     - ``scan_lockup_C_N``
     - ``sg13g2_dllrq_1``
     - stage 7
   * - clock-tree cells
     - ``clkbuf_*``; ``clk_core_root``, ``_feeder``, ``_branch``, ``_column``, ``_tap_*``; ``clk_*_registers``; ``clk_scan_port_buffer``; ``clk_*_delayN``; ``sram_clockN``; ``early_clockN``; the register groups' clock gates ``*_gate.u_cell`` and their copies ``*_gate.u_cell_copyN``
     - ``sg13g2_buf_*``; ``sg13g2_slgcp_1`` (the gates)
     - stage 9; the gates from the RTL, copied in stage 8
   * - hold buffers
     - ``holdN``
     - ``sg13g2_buf_*``, ``sg13g2_dlygate*``
     - stages 9, 10 and 12
   * - repair and port buffers
     - ``rebufferN``, ``splitN``, ``wireN``, ``fanoutN``, ``load_slewN``, ``max_capN``, ``inputN``, ``outputN``, ``tst_*_port_buffer*``, ``scan_out_buf_N``
     - ``sg13g2_buf_*``, ``sg13g2_inv_*``
     - stages 7 to 12
   * - spare cells
     - ``spare_*`` (``spare_iNN_<cell>_<k>``)
     - any kit cell but fill, decap and antenna diodes: the islands' gates, flops, ties and logic cells
     - stage 5_1
   * - SRAMs
     - ``u_*.u_ram.u_macro``
     - ``RM_IHPSG13_*``
     - synthesis
   * - filler cells
     - ``FILLER_*``
     - ``sg13g2_fill_*``
     - stage 13
   * - other physical cells
     - ``ANTENNA_*``
     - ``sg13g2_antennanp``, ``sg13g2_decap_*``
     - stages 10 to 12; the kit needs no tap cells

The clock gates (``sg13g2_slgcp_1``) are counted by class on a line of their own.
A register group's gate is a clock-tree cell; an island's gate is a spare cell, not a tree cell, and so are the spare flops and ties behind it.
The line ``std_cells`` counts the spare cells with the standard cells; ``design_cells`` counts the standard cells without them.

Result
------

``make census``: ``census: pass (174550 instances in 10 classes)``, in under 1 s.

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - area (um2)
     - masters
   * - synthesized logic
     - 32,191
     - 641,927.5
     - 6,289 ``sg13g2_sdfrbpq_*``, 14 ``sg13g2_dfrbpq_1`` (clock controllers), 25,888 gates
   * - tie cells
     - 2,022
     - 14,674.9
     - 551 ``tiehi``, 1,471 ``tielo``
   * - scan-enable buffers
     - 924
     - 8,847.0
     - ``buf_1`` to ``buf_16``
   * - lockup latches
     - 10
     - 290.3
     - ``dllrq_1``
   * - clock-tree cells
     - 1,664
     - 27,571.6
     - 1,603 of the tree builder (``clkbuf_*``), 25 of the ``clk_core`` trunk, 17 delay buffers, 16 SRAM clock buffers, 2 port-register buffers, the ``clk_scan`` port buffer
   * - hold buffers
     - 5,687
     - 45,639.4
     - 3,716 ``buf_1``, 1,826 ``buf_2``, 145 ``buf_4``
   * - repair and port buffers
     - 9,838
     - 91,291.5
     - 6,197 ``rebuffer``, 1,986 ``fanout``, 918 ``load_slew``, 52 ``max_cap``, 350 ``input``, 333 ``output``, 2 ``tst_*_port_buffer``
   * - SRAMs
     - 10
     - 775,553.7
     - 4 single-port, 6 two-port
   * - filler cells
     - 122,199
     - 1,379,481.1
     - ``fill_1`` to ``fill_8``
   * - other physical cells
     - 5
     - 27.2
     - antenna diodes
   * - **all**
     - 174,550
     - 2,985,304.2
     -
   * - without fill and antenna diodes
     - 52,346
     - 1,605,796.0
     - of them 52,336 standard cells, 830,242.2 um2

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - census
   * - standard-cell area without fill
     - 830,270 um2 (``make utilization``)
     - 830,242.2 um2, and 27.2 um2 of antenna diodes: 830,269.4 um2, as ``make utilization`` on this layout
   * - instances without fill
     - 51,363
     - 52,346 with the SRAMs, 52,336 without; 1.9% above the README, whose figure names no run
   * - tie cells
     - about 2,000
     - 2,022
   * - scan-enable buffers
     - about 900
     - 924
   * - clock-tree buffers
     - about 1,300
     - 1,664 clock-tree cells, 1,603 of them from the tree builder: 28% above
   * - hold buffers
     - a few thousand
     - 5,687
   * - synthesized cells
     - 34,030 (the current RTL)
     - the synthesized netlist of this layout holds 34,169 cells, of which 10 SRAMs, 2 ties and 1,452 buffers; 32,191 synthesized cells stand in the routed database, with 10 of the 1,452 buffers

The README's instance count and clock-tree figure are older than this layout; its area figure agrees.

Seen to fail
------------

A copy of the database with an added ``sg13g2_buf_1`` named ``mystery_cell`` and the hold buffer ``hold15611`` renamed ``clkbuf_0$_DFF_P_`` (``CENSUS_DB=/tmp/hx/bad.odb make census``): ``no class: mystery_cell``, ``two classes: clkbuf_0$_DFF_P_ (sg13g2_buf_1): synthesized, clock``, ``census: fail``, exit 2 from make.

Limits
------

- Classes rest on names. A cell that a stage adds under a new name fails the census until its pattern is added; a cell renamed into another class's pattern is counted there.
- Ties are one class whatever their load: the two lockup resets and the ties on flop pins count with the SRAM ties.

Release layout
--------------

``make census`` on the layout built at ``b3ce13f`` (the constraints scoped to the crossings and stage 8's buffer sizing; the flow unchanged since): pass, 175,302 instances.

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - area (um2)
   * - synthesized logic
     - 31,925
     - 640,352.6
   * - tie cells
     - 2,021
     - 14,667.6
   * - scan-enable buffers
     - 922
     - 6,825.8
   * - lockup latches
     - 10
     - 290.3
   * - clock-tree cells
     - 1,666
     - 27,014.6
   * - hold buffers
     - 3,320
     - 25,078.6
   * - repair and port buffers
     - 10,468
     - 96,241.2
   * - SRAMs
     - 10
     - 775,553.7
   * - filler cells
     - 124,957
     - 1,399,263.5
   * - antenna diodes
     - 3
     - 16.3
   * - without fill and physical cells
     - 50,342
     - 1,586,024.5
   * - standard cells without fill and physical cells
     - 50,332
     - 810,470.7

Release 1.1 layout
------------------

``make census`` on the layout that ``make gds`` built at ``f0df0c5`` (release 1.1, commit ``474908f``): pass, 165,589 instances; README's release 1.1 census figures come from this run.

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - area (um2)
   * - synthesized logic
     - 25,388
     - 585,608.5
   * - tie cells
     - 2,025
     - 14,696.6
   * - scan-enable buffers
     - 953
     - 7,010.8
   * - lockup latches
     - 10
     - 290.3
   * - clock-tree cells, register groups' clock gates included (2,020 ``sg13g2_slgcp_1``)
     - 2,966
     - 89,624.1
   * - hold buffers
     - 3,457
     - 26,368.7
   * - repair and port buffers
     - 8,752
     - 79,871.7
   * - SRAMs
     - 10
     - 775,553.7
   * - filler cells
     - 122,027
     - 1,406,274.3
   * - antenna diodes
     - 1
     - 5.4
   * - without fill and physical cells
     - 43,561
     - 1,579,024.5 (803,470.8 of standard cells)

Release 1.2 layout
------------------

``make census`` on the layout that ``make gds`` built at ``c0a9ab9`` (release 1.2): pass, 165,748 instances in 12 classes; README's release 1.2 census figures come from this run.

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - area (um2)
   * - synthesized logic
     - 25,396
     - 586,196.4
   * - tie cells
     - 2,023
     - 14,682.1
   * - scan-enable buffers
     - 953
     - 7,094.3
   * - lockup latches
     - 10
     - 290.3
   * - clock-tree cells, register groups' clock gates included (2,081 ``sg13g2_slgcp_1``)
     - 3,131
     - 90,656.5
   * - hold buffers
     - 2,794
     - 21,070.6
   * - repair and port buffers
     - 8,479
     - 80,581.1
   * - spare cells of the islands (21 island gates, 42 spare flops)
     - 1,806
     - 19,051.2
   * - SRAMs
     - 10
     - 775,553.7
   * - filler cells
     - 121,145
     - 1,390,122.5
   * - antenna diodes
     - 1
     - 5.4
   * - without fill and physical cells
     - 44,602
     - 1,595,176.3 (819,622.5 of standard cells, 800,571.3 without the spares)
