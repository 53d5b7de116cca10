Sundog-EBC integration notes
============================

Notes for placing ``sundog_ebc`` in the chip.
Behaviour is given in the specification, and what is seen at the ports in the interface specification.

Figures and their runs
----------------------

Every measured figure below stands once, in a table or list that names its run.
Figures are of "layout 1.1" unless a table or list names another layout. Layout 1.1 is what ``make gds`` and ``make handoff`` built at commit ``f0df0c5``: the routed layout and its hand-off views.
The checks on layout 1.1 are ``make own-checks-routed`` at the same commit, ``make capture-test``, the whole sign-off run and the view comparison of the table below.
A figure that layout 1.1 left unchanged, or whose run has not been repeated on layout 1.1, is of "layout 4023281": the routed layout and hand-off views that ``make gds`` and ``make handoff`` built from commit ``4023281``. Each such figure says so.
"Release 1.0's hand-off views" are those of the release layout, listed by ``make handoff-list`` at commit ``edf06fb`` (LEF SHA-256 ``6526032035a7...``).
The release layout, built at ``b3ce13f`` with the stage 12 and stage 14 changes of the hand-off review, gives the same sign-off figures, clock tables, pin counts and crossing lists as layout 4023281; its hand-off constraints are listed under "Hand-off constraints".
To refresh the figures for another layout, repeat each run on it and replace the figures that name the run.
The sign-off run on layout 4023281 passed 29 checks and failed ``record`` only, whose recorded figures were those of an earlier layout. The whole run with ``--record`` on the release layout, at commit ``c3c6981``, gives ``SIGNOFF PASS`` with the same figures (``runs/signoff_c3c6981.txt``).
The whole sign-off run with ``--record`` on layout 1.1, at commit ``f0df0c5``, gives the verdict ``PASS``: 29 checks pass, and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` are not applicable. ``record`` wrote 17 figures to ``runs/signoff.csv`` and compared none.
The sign-off figures of layout 1.1 below are of this run.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - file read
   * - layout
     - ``make gds``
     - ``build/pnr/reports/2_macros.txt``, ``4_scan_swap.txt``, ``7_scan_stitch.txt``
   * - pin count
     - the ``awk`` commands of sections 2 and 8
     - ``build/handoff/sundog_ebc.lef``
   * - LEF against release 1.0
     - ``make check-lef-release``
     - ``build/handoff_checks/lef_release.txt``
   * - LEF against DEF
     - ``make check-lef-pins``
     - ``build/handoff_checks/lef_pins.txt``
   * - clock report
     - ``make clock-report-routed``
     - ``build/pnr/reports/clocks_routed_slow.txt``, ``_typ.txt``, ``_fast.txt`` (now one a grade and corner: ``clocks_routed_160_slow.txt``, ``clocks_routed_142.9_slow.txt`` and so on)
   * - crossing report
     - ``make exceptions``
     - ``build/pnr/reports/exceptions.txt``, ``build/pnr/reports/capture_crossing_endpoints.txt``
   * - scan check
     - the scan check of ``make own-checks-routed``
     - ``build/pnr/final_scan_chains.txt``
   * - census
     - the census of ``make own-checks-routed``
     - ``build/pnr/reports/census.txt``
   * - utilization
     - ``make utilization``, in ``make own-checks-routed``
     - its output; it writes no report file
   * - timed controllers
     - ``make timed-occ``, in ``make own-checks-routed``
     - ``build/timed/slow/sim.log``, ``build/timed/fast/sim.log``; their ``POINT`` lines and timing check summaries
   * - capture test
     - ``make capture-test``
     - ``build/capture_test/run/compare_zero_delay.txt``, ``compare_timed_slow.txt``, ``compare_timed_fast.txt``
   * - hand-off views
     - ``make handoff``; ``make handoff-list``, in ``make own-checks-routed``
     - ``build/handoff/``: the Liberty models, SDCs, netlist and ``MANIFEST.txt``
   * - view comparison
     - ``python3 scripts/compare_handoff.py`` with release 1.0's hand-off views as the old folder and those of layout 1.1 as the new, the command of ``make handoff-diff``
     - ``runs/handoff_diff_1.0_1.1.txt``
   * - netlist count
     - ``grep -c 'sg13g2_slgcp_1 ' build/handoff/sundog_ebc.v``, and the gates whose names end in ``_copy`` and a number counted apart; the loads of each gate's ``GCLK`` net; each ``SCE`` net of the netlist followed through its buffer drivers to its source; the instances named ``clk_link_delay*`` and ``clk_apb_delay*``
     - ``build/handoff/sundog_ebc.v``
   * - sign-off
     - ``signoff run signoff/sundog_ebc.toml`` (the whole run)
     - ``report.json`` in the run's folder: ``build/signoff/r1`` for layout 4023281, ``build/signoff/final`` for layout 1.1
   * - density
     - ``signoff run runs/density.toml --only drc``, on the layout that ``make gds`` built from commit ``ba16f19`` (the layout of ``26d02c8``)
     - the run record "Density rules on the block alone"

``make own-checks-routed`` on layout 1.1 passes every check: the clock report at three corners, utilization, scan flush 16 of 16, four-state 8 of 8, exceptions, closure report, census, both LEF checks, view list, and timed controllers 2 of 2.
``make capture-test`` on layout 1.1 passes: 16 patterns passed and 0 failed at zero delay and with the slow and the fast SDF.
Not run on layout 1.1: ``make timed-occ-failing`` and the density run.

Release 1.1
-----------

Release 1.1 runs register groups of the core domain on gated clocks (the specification, section 11.3).
The outline, macro places and supply straps are release 1.0's: ``build/pnr/reports/2_macros.txt`` gives the same macro places as on layout 4023281 (run "layout").
What changed for the chip, layout 1.1 against release 1.0's hand-off views:

.. list-table::
   :header-rows: 1

   * - item
     - layout 1.1 against release 1.0
     - run
   * - outline
     - unchanged: ``SIZE 3552.960 BY 888.300``
     - LEF against release 1.0
   * - supply pins and straps
     - unchanged: the same 100 TopMetal1 shapes of ``VDD`` and ``VSS`` (section 8)
     - LEF against release 1.0; pin count
   * - signal pins
     - unchanged: the same 689 pins at release 1.0's places, on release 1.0's layers, with the same directions (section 2); 0 differences in 789 port rectangles
     - LEF against release 1.0
   * - LEF against the routed DEF
     - 691 pins and 789 shapes, 0 faults
     - LEF against DEF
   * - obstructions of the abstract
     - unchanged: one shape on each of Metal1 to TopMetal1
     - view comparison
   * - antenna attributes of the abstract
     - differ on 657 of the 691 pins
     - view comparison
   * - modes and port budgets
     - unchanged: each hand-off constraint file holds the same commands in the same order, with the same case values and budgets; the reference pins (section 4) and the pin lists of some exceptions differ
     - view comparison
   * - test-program rules
     - unchanged (section 6): the constraints that rely on them hold the same commands and bounds
     - view comparison
   * - capture masks
     - the same 122 endpoints in the same rows; 50 have new instance names (section 6)
     - crossing report
   * - netlist ports
     - unchanged: 29 ports, 689 bits
     - view comparison
   * - register groups' clock gates
     - 2,020 ``sg13g2_slgcp_1``: 214 from the RTL (``ebc_clkgate_scan``) and 1,806 copies that the layout makes after global placement, so that one gate drives at most 4 flops lying within 60 um of each other (the specification, section 11.3); each gate's clock output drives 1 to 4 flops and no other cell; release 1.0 has none
     - netlist count
   * - netlist instances, without fill cells
     - 43,562 against 50,345
     - view comparison
   * - scanned flops
     - 6,293 against 6,289: ``u_ker0.read_load`` to ``u_ker3.read_load`` added (section 7)
     - view comparison

Each gate's ``SCE`` pin is on the scan-enable tree with the flops' ``SCE`` pins: the ``SCE`` pins of the 2,020 gates and of the 6,293 scan flops reach ``tst_scan_en`` through buffers only, with no inverter (run "netlist count"; section 7).
With ``tst_scan_en`` at 1 every gate is open and every flop shifts; with ``tst_scan_en`` at 0 each gate follows its ``GATE`` pin.
Shift and capture are used as in release 1.0 (sections 6 and 7).
In ``capture`` the constraints bound the gates' ``SCE`` pins at 40 ns with the flops' ``SCE`` pins: the ``scan_enable`` row holds 7,904 ``clk_core`` endpoints against release 1.0's 5,880 (run "crossing report").

Differences by hand-off view, in the report ``runs/handoff_diff_1.0_1.1.txt`` (run "view comparison"):

.. list-table::
   :header-rows: 1

   * - view
     - difference
   * - ``sundog_ebc.lef``
     - antenna attributes on 657 pins; SIZE, pin names, directions, uses and 789 pin shapes, supply pins and obstructions equal
   * - ``sundog_ebc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - library and cell names, the 689 pins and their directions, and the 1,033 timing arcs equal in each corner; pin capacitances, ``max_transition`` on 346 to 348 pins, the first delay and constraint values of every arc table, and the area differ (the table below)
   * - ``sundog_ebc_func.sdc``
     - the same 2,091 commands in the same order; 1,360 lines change their reference pin only; 2 lines, the bound and hold exception of the 50 ``apb_request_data`` endpoints, name them with their new names
   * - ``sundog_ebc_shift.sdc``
     - the same 2,081 commands in the same order; 1,362 lines change their reference pin only; 2 lines, the reset bypass bound and its hold exception, name the renamed and the 4 new flops' ``RESET_B`` pins
   * - ``sundog_ebc_capture.sdc``
     - the same 2,100 commands in the same order; 1,362 lines change their reference pin only; 6 lines, the bounds and hold exceptions of the ``apb_request_data`` endpoints, of the reset bypass and of ``tst_scan_en``, name the renamed flops and the 4 new flops; the 2,020 gates' ``SCE`` pins are added to the ``tst_scan_en`` bound of 40 ns and to its hold exception
   * - ``sundog_ebc.v``
     - the 2,020 clock gates; 4 more flops (6,307 against 6,303); 3,415 scan flops renamed: the registers of the gated groups lost their enable, so ``$_DFFE_PP0P_`` became ``$_DFF_PP0_`` and ``$_DFFE_PP1P_`` became ``$_DFF_PP1_``; other counts of logic cells and buffers
   * - ``sundog_ebc_scan_chains.txt``
     - lengths, order and names of the flops (section 7); the same 10 lockup latches with the same names, chains and clocks, between other flops
   * - ``sundog_ebc.gds``, the three SPEF files
     - another layout

Liberty figures of the clock pins, slow corner, at the first index of each table (0 ns input transition); run "hand-off views" on both sets of views:

.. list-table::
   :header-rows: 1

   * - figure
     - clock
     - release 1.0
     - layout 1.1
   * - maximum clock tree path, rising
     - ``clk_core``
     - 2.01043 ns
     - 2.18269 ns
   * - maximum clock tree path, rising
     - ``clk_link``
     - 2.1495 ns
     - 2.12834 ns
   * - minimum clock tree path, rising
     - ``clk_core``
     - 0.13158 ns
     - 0.13299 ns
   * - minimum clock tree path, rising
     - ``clk_link``
     - 0.13004 ns
     - 0.13824 ns
   * - minimum period
     - ``clk_core``
     - 6.77565 ns
     - 6.77996 ns
   * - minimum period
     - ``clk_link``
     - 6.89720 ns
     - 6.63030 ns
   * - minimum period
     - ``clk_apb``
     - 3.81906 ns
     - 4.29855 ns
   * - minimum pulse width, high / low
     - ``clk_core``
     - 0.59496 / 0.56119 ns
     - 0.63908 / 0.59666 ns

Cells and area of layout 1.1 (runs "census" and "utilization"):

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - area
   * - standard cells, without fill and physical cells
     - 43,551
     - 803,470.8 um2
   * - of them clock-tree cells and register groups' clock gates
     - 2,966, of them 2,020 ``sg13g2_slgcp_1``
     - 89,624.1 um2
   * - of them hold buffers
     - 3,457
     - 26,368.7 um2
   * - of them repair and port buffers
     - 8,752
     - 79,871.7 um2
   * - of them scan-enable buffers
     - 953
     - 7,010.8 um2
   * - SRAMs
     - 10
     - 775,553.7 um2
   * - utilization, (standard cells + macros) / core
     -
     - 51.63%

Power, ``func`` mode, typical corner, the bench's ``workload`` run as activity (run "sign-off"):

.. list-table::
   :header-rows: 1

   * - layout
     - total
     - clock network
     - SRAMs
     - run
   * - layout 4023281
     - 71.04 mW
     - 19.60 mW
     - 13.12 mW
     - sign-off ``power``
   * - layout 1.1
     - 49.68 mW
     - 24.87 mW
     - 13.07 mW
     - sign-off ``power``

The ``power`` check of layout 1.1 passes with 100% of 148,999 pins annotated.

Release 1.3.1
-------------

Release 1.3.1 changes the hand-off constraints only: one file a mode and corner in place of one a mode (section 4, "Hand-off constraints" and "Analysis views").
The layout is release 1.3's: the final DEF, the netlist and the abstract LEF equal release 1.3's by SHA-256, and the GDS equals release 1.3's on every layer by XOR (``make check-release-layout``, ``runs/release_1.3.1_layout.txt``).
What changed for the chip, against release 1.3's hand-off views (``runs/handoff_diff_1.3_1.3.1.txt``, ``make handoff-diff``):

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - ``sundog_ebc_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - replaced by ``sundog_ebc_MODE_CORNER.sdc``, nine files; each equals release 1.3's file of its mode but for the reference pins of the port budgets
   * - Liberty models, SPEF, netlist, LEF, scan chains, spares
     - equal to release 1.3's (the Liberty models read the ``func`` file of their corner and come out byte for byte the same)
   * - GDS
     - equal on every layer; the file differs in its date records

Release 1.3
-----------

Release 1.3 makes change C-1 (the specification, section 9.1): ``EDGE_COUNT``, ``LATE_COUNT``, ``XOUT_COUNT`` and ``XDROP_COUNT`` stop at ``0xFFFFFFFF``, and ``STATUS[5:2]`` holds ``STOPPED``, one sticky bit a counter.
It is a metal-only revision of release 1.2: every layer below Metal1 is release 1.2's, filler and decap cells included, and every cell keeps its master and place (``flow/revision/README.rst``).
What changed for the chip, layout 1.3 against release 1.2's hand-off views (``runs/handoff_diff_1.2_1.3.txt``, ``make handoff-diff``):

.. list-table::
   :header-rows: 1

   * - item
     - layout 1.3 against release 1.2
   * - outline, supply pins and straps, signal pins
     - unchanged: the abstract LEF is byte for byte release 1.2's
   * - base layers (every layer below Metal1)
     - unchanged: ``make check-base-layers`` finds no difference against release 1.2's GDS
   * - changed layers
     - Metal1 to Metal5 and their vias, on the 109 nets that the revision routes again
   * - netlist
     - the same 44,603 instances without fill and the same cell counts; 54 spare cells connected (48 logic cells, the 4 flops and 2 island gates of ``spare_i39`` and ``spare_i48``); 8 input pins of 8 existing cells moved
   * - modes, port budgets, test-program rules, constraint files
     - unchanged
   * - timing models
     - delays within 0.2 ps; the ``clk_core`` minimum period of the slow model 6.483 to 6.905 ns, under the 6.998 ns period
   * - scan chains
     - unchanged: 8 chains of 778 to 795 flops, 10 lockups
   * - used spare flops on no chain
     - the four ``STOPPED`` flops; the capture test masks ``u_regs.ack_rdata[2]`` to ``[5]`` for them (``flow/revision/spare_flop_masks.txt``)

The used spares, their islands and nets are listed in ``sundog_ebc_spares.txt`` of the hand-off.
The chip keeps its base-layer fill over the block from release 1.2's tape-out and redoes only its metal fill: the block carries no Activ, GatPoly or metal fill of its own, and its base layers are release 1.2's.
The ``STOPPED`` flops are on no chain, so a capture pattern gives them no state; after reset they hold 0.

Release 1.2
-----------

Release 1.2 adds spare-cell islands for metal-only revisions (the specification, section 14); its function is release 1.1's.
What changed for the chip, layout 1.2 against release 1.1's hand-off views (``runs/handoff_diff_1.1_1.2.txt``, ``make handoff-diff``):

.. list-table::
   :header-rows: 1

   * - item
     - layout 1.2 against release 1.1
   * - outline, supply pins and straps, signal pins
     - unchanged: ``SIZE 3552.960 BY 888.300``, 691 pins and 789 shapes equal (``make check-lef-release``: 0 differences from release 1.0's pin table)
   * - modes, port budgets, test-program rules
     - unchanged; the constraint files differ in reference pins only (section 4)
   * - netlist
     - 1,041 more instances without fill: the 1,806 spare cells of 81 islands, and fewer hold and repair buffers; 42 more flops (the spare flops), 2,102 ``sg13g2_slgcp_1`` (2,081 register groups' gates and 21 island gates)
   * - spare cells
     - listed in ``sundog_ebc_spares.txt`` of the hand-off (instance, cell, island, place, orientation); none is used
   * - scan chains
     - 8 chains of 778 to 795 flops, 10 lockups; the spare flops are on no chain and are held in reset (``RESET_B`` tied low), their gates closed
   * - power
     - 49.30 mW at the typical corner, workload run (release 1.1: 49.68 mW)

The spare flops add no capture mask: they hold 0 in every mode.
A later metal-only revision may use spare cells; its integration notes then list the used spares, their nets, and any used spare flop that is on no chain with its capture-test mask.
For such a revision the chip keeps its base-layer fill over the block from the earlier tape-out and redoes only its metal fill: the block carries no Activ, GatPoly or metal fill of its own (``runs/density.rst``).

1. Block
--------

``sundog_ebc`` is the event-to-sample boundary converter of the emulator interface chip: one flat block in IHP SG13G2 with ten 256x32 SRAMs, built with ``LANES`` = 2.
It converts edge events from the emulator link (``lnk_*``, ``clk_link``) into 256-bit sample frames (``smp_o_*``, ``clk_core``), and input frames (``smp_i_*``) back into edge events.
Software reaches its registers over an APB port (``apb_*``, ``clk_apb``).
It has three modes, functional (``func``), scan shift (``shift``) and at-speed capture (``capture``), and eight scan chains.

2. Outline and pins
-------------------

The outline was fixed at RTL freeze (``flow/settings.tcl``): a die of 3552.96 x 888.30 um, aspect 4.00, with 229 rows of 3.78 um and 7,360 sites of 0.48 um, within core margins of 10.08 um at the sides and 11.34 um at the top and bottom.
``flow/3_pins.tcl`` places the pins by port name on their edges, at least 20 um from the corners; the interface specification, section 1, gives each port's edge.
Each signal pin stands at its release 1.0 place and layer, taken from release 1.0's pin table ``runs/release_1.0_pins.txt``.
Pins on the north and south edges are on Metal2 and Metal4, pins on the west edge on Metal3.

This command counts the pin shapes of the hand-off LEF by edge, layer and port prefix:

.. code-block:: sh

   awk '
   /^  SIZE/ { width = $2; height = $4 }
   /^  PIN / { pin = $2; group = pin; sub(/_.*/, "", group) }
   /^      LAYER / { layer = $2 }
   /^        RECT / {
       edge = $2 == 0 ? "west" : $4 == width ? "east" : $3 == 0 ? "south" : $5 == height ? "north" : "inside"
       print edge, layer, group
   }' build/handoff/sundog_ebc.lef | sort | uniq -c

Result on layout 1.1 (run "pin count"); each signal pin has one shape, so the counts are pins:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - placement
   * - north
     - Metal2
     - ``smp_*``
     - 491
     - channel c's 32 frame pins within the c-th sixteenth of the width
   * - north
     - Metal4
     - ``smp_*``
     - 23
     - as above
   * - south
     - Metal2
     - ``lnk_*``
     - 41
     - in the gap between ``u_qin`` and ``u_qout``, x from 775.10 to 818.78 um
   * - south
     - Metal4
     - ``lnk_*``
     - 27
     - as above
   * - west
     - Metal3
     - ``apb_*``, ``clk_*``, ``rst_n``, ``tst_*``
     - 82, 4, 1, 20
     - along the west edge
   * - east
     - none
     - none
     - 0
     -
   * - inside
     - TopMetal1
     - ``VDD``, ``VSS``
     - 50 shapes each
     - supply straps (section 8)

The same command on release 1.0's LEF gives the same counts.
The comparison with release 1.0's pin table finds 0 differences in 789 port rectangles, and passes (run "LEF against release 1.0").
The chip's routes to the block's signal pins are those of release 1.0.

Signals use Metal1 to Metal5, and the power grid Metal1, Metal5 and TopMetal1; TopMetal2 is left to the chip (the specification, section 14).
The abstract LEF (``flow/handoff/abstract.tcl``) obstructs Metal1 to TopMetal1 over the whole block, so the chip routes across it on TopMetal2 only.

3. Clocks
---------

Four clock ports lie on the west edge, asynchronous to each other (the specification, section 11).
The clock trees lie inside the block; the chip delivers each clock to its port.

.. list-table::
   :header-rows: 1

   * - port
     - period
     - path inside the block
     - sinks
   * - ``clk_core``
     - 6.998 ns
     - clock gate (``sg13g2_lgcp_1``) and multiplexer (``sg13g2_mux2_2``) of ``u_occ_core``; feeder, root, branches, columns and 16 taps of ``sg13g2_buf_16``; leaf tree, in which the register groups' clock gates (``sg13g2_slgcp_1``, section "Release 1.1") drive the gated flops
     - 5,870 flops and 14 SRAM clock pins
   * - ``clk_link``
     - 8.0 ns
     - clock gate and multiplexer of ``u_occ_link``; 9 delay buffers (``sg13g2_buf_4``); tree
     - 327 flops and 2 SRAM clock pins
   * - ``clk_apb``
     - 20 ns
     - multiplexer ``u_tclk_apb``; 11 delay buffers (``sg13g2_buf_4``); tree
     - 96 flops
   * - ``clk_scan``
     - 40 ns
     - port buffer (``sg13g2_buf_8``) to the three multiplexers above
     - in ``shift`` every scanned flop (6,293) and 16 SRAM clock pins; in ``capture`` the APB domain's 96 flops

The sink counts are the clock report's; the buffers and gates are those of the hand-off netlist (runs "hand-off views" and "netlist count"), on layout 1.1.
The ``clk_link`` row is the same as on layout 4023281.
The clock report counts the clock gates with the tree cells, not as sinks; the flops behind them are sinks.
The controllers ``u_occ_core`` and ``u_occ_link`` each have 7 flops of their own, clocked ahead of the gate through one ``sg13g2_buf_4``; they are not tree sinks (the specification, section 11.1).
The delay buffers bring the link and APB trees to the core tree's arrival for scan shift.
The limits are an insertion delay under 3.0 ns, controller included, in every mode, and a skew within a domain of at most 0.6 ns (the specification, section 13).

Insertion delay: the latest and the earliest late arrival of a rising edge at a tree sink, from the clock port, derates of the SDC included; run "clock report" on layout 1.1.
A clock with no tree sink in a mode is left out (the specification, section 11).

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - slow, latest / earliest
     - typical
     - fast
   * - ``func``
     - ``clk_core``
     - 2.336 / 1.766 ns
     - 1.471 / 1.115 ns
     - 0.986 / 0.743 ns
   * - ``func``
     - ``clk_link``
     - 2.281 / 1.974 ns
     - 1.418 / 1.217 ns
     - 0.948 / 0.807 ns
   * - ``func``
     - ``clk_apb``
     - 2.069 / 2.063 ns
     - 1.282 / 1.278 ns
     - 0.863 / 0.860 ns
   * - ``capture``
     - ``clk_core``
     - 2.336 / 1.766 ns
     - 1.471 / 1.115 ns
     - 0.986 / 0.743 ns
   * - ``capture``
     - ``clk_link``
     - 2.281 / 1.974 ns
     - 1.418 / 1.217 ns
     - 0.948 / 0.807 ns
   * - ``capture``
     - ``clk_scan``
     - 2.183 / 2.176 ns
     - 1.350 / 1.345 ns
     - 0.912 / 0.909 ns
   * - ``shift``
     - ``clk_scan``
     - 2.266 / 1.696 ns
     - 1.425 / 1.069 ns
     - 0.960 / 0.717 ns

Skew over flops and SRAMs, and the largest distance of a port register from the mean arrival (flops; SRAMs where a port path has one); same run:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - skew, slow
     - skew, typical
     - skew, fast
     - port registers from the mean, slow
   * - ``func``
     - ``clk_core``
     - 0.569 ns
     - 0.356 ns
     - 0.243 ns
     - 0.231 ns
   * - ``func``
     - ``clk_link``
     - 0.307 ns
     - 0.201 ns
     - 0.141 ns
     - 0.053 ns
   * - ``func``
     - ``clk_apb``
     - 0.006 ns
     - 0.004 ns
     - 0.004 ns
     - 0.004 ns
   * - ``capture``
     - ``clk_core``
     - 0.569 ns
     - 0.356 ns
     - 0.243 ns
     - 0.231 ns; SRAMs 0.339 ns
   * - ``capture``
     - ``clk_link``
     - 0.307 ns
     - 0.201 ns
     - 0.141 ns
     - 0.060 ns; SRAMs 0.233 ns
   * - ``capture``
     - ``clk_scan``
     - 0.006 ns
     - 0.004 ns
     - 0.004 ns
     - 0.004 ns
   * - ``shift``
     - ``clk_scan``
     - 0.569 ns
     - 0.356 ns
     - 0.243 ns
     - 0.243 ns; SRAMs 0.351 ns

Skew over flops alone, slow corner, same run: 0.456 ns ``clk_core`` and 0.043 ns ``clk_link`` in ``func`` and ``capture``, 0.456 ns ``clk_scan`` in ``shift``.

The controllers' own flops take the clock at the latest times below; same run.

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 0.191 ns
     - 0.119 ns
     - 0.080 ns
   * - ``clk_link``
     - 0.200 ns
     - 0.124 ns
     - 0.082 ns

Port budgets count from the mean clock arrival inside the block, midway between early and late arrival (the specification, section 13).
For the chip's balancing, the mean arrival at each clock's registers, from the clock port: the figures ``clock_arrival_CLOCK_MODE_CORNER_ns`` of run "sign-off" on layout 1.1.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - slow
     - typical
     - fast
   * - ``func``, ``capture``
     - ``clk_core``
     - 2.066 ns
     - 1.337 ns
     - 0.916 ns
   * - ``func``, ``capture``
     - ``clk_link``
     - 2.099 ns
     - 1.312 ns
     - 0.884 ns
   * - ``func``
     - ``clk_apb``
     - 1.961 ns
     - 1.224 ns
     - 0.829 ns
   * - ``capture``
     - ``clk_scan``
     - 2.070 ns
     - 1.288 ns
     - 0.876 ns
   * - ``shift``
     - ``clk_scan``
     - 2.011 ns
     - 1.296 ns
     - 0.893 ns

The chip's part of each port path has the budget of section 4, counted from the clock's arrival at the block's port plus this mean; the chip balances its own registers on these ports to that point.

4. Port timing views and constraints
------------------------------------

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``tst_mode``
     - ``tst_scan_en``
     - constraints, 142.9 MHz
     - constraints, 160 MHz
     - clocks defined
   * - ``func``
     - 0
     - 0
     - ``flow/func.sdc``
     - ``flow/func_160.sdc``
     - ``clk_core``, ``clk_link``, ``clk_apb``
   * - ``shift``
     - 1
     - 1
     - ``flow/shift.sdc``
     - ``flow/shift_160.sdc``
     - ``clk_scan``; ``clk_core`` and ``clk_link`` for the controllers' own flops
   * - ``capture``
     - 1
     - 0
     - ``flow/capture.sdc``
     - ``flow/capture_160.sdc``
     - ``clk_core``, ``clk_link``, ``clk_scan`` (APB domain); ``clk_apb`` has no sink

One layout is signed off at two grades: 142.9 MHz (``clk_core`` at 6.998 ns) and 160 MHz (``clk_core`` at 6.25 ns).
The period comes from one variable, ``core_period`` (``flow/sdc/clock_core.tcl``).
A 160 MHz file sets ``core_period`` to 6.25 ns and sources the 142.9 MHz file of its mode; every other constraint is the same.
The flow closes the 160 MHz grade (``FLOW_GRADE``, default 160).
The mode files source their parts from ``flow/sdc/``: clocks (``clock_*.tcl``), port budgets (``ports_*.tcl``), crossings (``crossings.tcl``) and drivers, loads, design rules and derates (``electrical.tcl``).
They call ``at_mean_arrival`` from the sign-off tool's ``/opt/signoff/sdc.tcl``.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off holds one constraint file for each grade, mode and corner, 18 in all.
The files are named as the mode files they come from: the grade's suffix follows the mode.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - mode files
     - hand-off constraints
     - written by stage 14
   * - 142.9 MHz
     - 6.998 ns
     - ``flow/MODE.sdc``
     - ``sundog_ebc_MODE_CORNER.sdc``, nine files
     - ``build/pnr/final_MODE_CORNER.sdc``
   * - 160 MHz
     - 6.25 ns
     - ``flow/MODE_160.sdc``
     - ``sundog_ebc_MODE_160_CORNER.sdc``, nine files
     - ``build/pnr/final_MODE_160_CORNER.sdc``

MODE is ``func``, ``shift`` or ``capture``; CORNER is ``slow``, ``typ`` or ``fast``.
Example: ``sundog_ebc_func_slow.sdc`` is ``flow/func.sdc`` at the slow corner; ``sundog_ebc_func_160_slow.sdc`` is ``flow/func_160.sdc`` at the slow corner.
Release 1.3.1 held the nine files of the 142.9 MHz grade alone, under the same names.
Each is the mode file of its grade as stage 14 wrote it out in a session with that corner's Liberty and final SPEF alone: every value resolved, crossing exceptions to named pins, no ``source`` and no call of ``at_mean_arrival``.
Stage 14 fails when a session fails or writes no file or an empty one.
Every port budget is written with ``-reference_pin``: the clock pin of the register whose arrival at that corner lies nearest the mean of the clock's registers, as sign-off resolves it one corner a session; a lockup latch counts at its falling edge.
The three files of a mode differ only in these reference pins and in their date line (``diff`` of the release 1.3.1 files with both taken out: no line).
Releases 1.0 to 1.3 held one file a mode, resolved over the three corners at once (``runs/handoff_constraints.rst``).

Reference pins of release 1.3.1 (``build/pnr/reports/14_final.txt`` of the release run):

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - slow
     - typical
     - fast
   * - ``func``
     - ``clk_core``
     - ``gen_slice[8].u_slice.x0[3]$_DFF_PP0_/CLK``
     - ``u_xdet.div_quotient[81]$_DFF_PP0_/CLK``
     - ``u_ker0.read_data[14]$_DFF_PP0_/CLK``
   * - ``func``
     - ``clk_link``
     - ``u_qout.head_binary[4]$_DFFE_PP0P_/CLK``
     - ``scan_lockup_0_1/GATE_N``
     - ``scan_lockup_0_1/GATE_N``
   * - ``func``
     - ``clk_apb``
     - ``u_apb.timer[5]$_DFFE_PP0P_/CLK``
     - ``u_apb.apb_pready$_DFFE_PP0P_/CLK``
     - ``u_apb.req_addr[5]$_DFFE_PP0P_/CLK``
   * - ``capture``
     - ``clk_core``
     - as ``func``
     - as ``func``
     - as ``func``
   * - ``capture``
     - ``clk_link``
     - as ``func``
     - as ``func``
     - as ``func``
   * - ``capture``
     - ``clk_scan``
     - ``u_apb.timer[5]$_DFFE_PP0P_/CLK``
     - ``u_apb.apb_pslverr$_DFFE_PP0P_/CLK``
     - ``u_apb.timer[5]$_DFFE_PP0P_/CLK``
   * - ``shift``
     - ``clk_scan``
     - ``gen_slice[14].u_slice.staging[12]$_DFF_PP0_/CLK``
     - ``u_acc1.write2_data[12]$_DFF_PP0_/CLK``
     - ``gen_slice[5].u_slice.num[8]$_DFF_PP0_/CLK``

At each corner and in each mode, each written register lies at most 0.005 ns farther from the mean than the register nearest it; the check reads each corner's files at that corner (run "clock report"; ``make clock-report-routed``).
``make clock-report-routed`` checks the files of both grades: one session a grade and corner, each with that grade's mode files, each reading that grade's files of its corner.
Its tables are ``build/pnr/reports/clocks_routed_GRADE_CORNER.txt``, GRADE ``160`` or ``142.9``.
``make clock-report-wrong-corner`` and ``make reference-deviation`` read the files of the flow grade, 160 MHz.
Stage 14 and the clock report on layout run I:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make final``
     - 18 constraint files; at each corner and in each mode the two grades' files name the same reference pins and differ only in the ``clk_core`` period (6.998 or 6.25 ns), its setup uncertainty (0.21 or 0.19 ns) and the crossing bounds of one ``clk_core`` period
   * - ``make clock-report-routed``
     - PASS in all six sessions: both grades, three corners
   * - ``make clock-report-routed CLOCK_CORNERS=slow CLOCK_GRADES=142.9`` without ``build/pnr/final_shift_slow.sdc``
     - exit 2; ``shift: no written constraints build/pnr/final_shift_slow.sdc``
   * - the same with ``PNR=false`` (the check cannot run)
     - exit 2; ``no routed table for the 142.9 MHz grade, slow corner``

Analysis views
~~~~~~~~~~~~~~

A timer that binds constraints to a mode and Liberty and parasitics to a corner needs one analysis view a mode, corner and grade, each with its own constraint file: 18 views.
A view is named as its constraint file: ``func_160_slow`` reads ``sundog_ebc_func_160_slow.sdc``.
The block model depends on the grade and the corner ("Liberty models" below); the netlist parasitics and the kit Liberty depend on the corner alone.

.. list-table::
   :header-rows: 1

   * - grade
     - views
     - constraints
     - block model or netlist parasitics
     - kit Liberty
   * - 142.9 MHz
     - ``func_slow``, ``capture_slow``, ``shift_slow``
     - ``sundog_ebc_func_slow.sdc``, ``_capture_slow.sdc``, ``_shift_slow.sdc``
     - ``sundog_ebc_slow.lib`` (``func`` only) or ``sundog_ebc.v`` with ``sundog_ebc_slow.spef``
     - ``slow_1p08V_125C``
   * - 142.9 MHz
     - ``func_typ``, ``capture_typ``, ``shift_typ``
     - ``sundog_ebc_func_typ.sdc``, ``_capture_typ.sdc``, ``_shift_typ.sdc``
     - ``sundog_ebc_typ.lib`` (``func`` only) or ``sundog_ebc.v`` with ``sundog_ebc_typ.spef``
     - ``typ_1p20V_25C``
   * - 142.9 MHz
     - ``func_fast``, ``capture_fast``, ``shift_fast``
     - ``sundog_ebc_func_fast.sdc``, ``_capture_fast.sdc``, ``_shift_fast.sdc``
     - ``sundog_ebc_fast.lib`` (``func`` only) or ``sundog_ebc.v`` with ``sundog_ebc_fast.spef``
     - ``fast_1p32V_m40C`` (SRAMs ``fast_1p32V_m55C``)
   * - 160 MHz
     - ``func_160_slow``, ``capture_160_slow``, ``shift_160_slow``
     - ``sundog_ebc_func_160_slow.sdc``, ``_capture_160_slow.sdc``, ``_shift_160_slow.sdc``
     - ``sundog_ebc_160_slow.lib`` (``func`` only) or ``sundog_ebc.v`` with ``sundog_ebc_slow.spef``
     - ``slow_1p08V_125C``
   * - 160 MHz
     - ``func_160_typ``, ``capture_160_typ``, ``shift_160_typ``
     - ``sundog_ebc_func_160_typ.sdc``, ``_capture_160_typ.sdc``, ``_shift_160_typ.sdc``
     - ``sundog_ebc_160_typ.lib`` (``func`` only) or ``sundog_ebc.v`` with ``sundog_ebc_typ.spef``
     - ``typ_1p20V_25C``
   * - 160 MHz
     - ``func_160_fast``, ``capture_160_fast``, ``shift_160_fast``
     - ``sundog_ebc_func_160_fast.sdc``, ``_capture_160_fast.sdc``, ``_shift_160_fast.sdc``
     - ``sundog_ebc_160_fast.lib`` (``func`` only) or ``sundog_ebc.v`` with ``sundog_ebc_fast.spef``
     - ``fast_1p32V_m40C`` (SRAMs ``fast_1p32V_m55C``)

A file used at another corner moves each port budget's origin by the distance between its written register and the register nearest the mean at that corner.
``make reference-deviation`` measures this for every pair of corners on the release 1.3.1 layout (``runs/reference_deviation_1.3.1.txt``):

.. list-table:: Largest deviation of a written reference register from the nearest, ps, file of one corner timed at another
   :header-rows: 1

   * - timed at
     - slow file
     - typical file
     - fast file
   * - slow
     - 0.1
     - 10.9 (``clk_link``)
     - 10.9 (``clk_link``)
   * - typical
     - 6.9 (``clk_scan``, shift)
     - 0.0
     - 2.0
   * - fast
     - 7.9 (``clk_link``)
     - 3.5 (``clk_scan``, shift)
     - 0.0

The deviation shifts a port's input or output budget by that many picoseconds; on ``clk_link`` at the slow corner a typical or fast file counts the link ports' budget from a register 10.9 ps later than the nearest.

On layout run L of release 2.0 (``runs/timing_160/reference_deviation_run_L.txt``, 160 MHz files; the 142.9 MHz files name the same registers):

.. list-table:: Largest deviation, ps, layout run L
   :header-rows: 1

   * - timed at
     - slow file
     - typical file
     - fast file
   * - slow
     - 0.1
     - 2.6 (``clk_scan``, shift)
     - 9.0 (``clk_scan``, shift)
   * - typical
     - 1.9 (``clk_scan``, shift)
     - 0.2
     - 3.5 (``clk_scan``, shift)
   * - fast
     - 4.7 (``clk_scan``, shift)
     - 2.4 (``clk_scan``, capture)
     - 0.0

On run L the slow corner's file of each mode stays within the 5 ps of the reference check at all three corners (4.7 ps at most); the fast corner's does not at the slow corner.
The ``clk_link`` branches were not rebuilt of like cells, and on layout run I the fast corner's file missed at the slow corner by 14.1 ps on ``clk_core``: the per-corner files stay, and a view reads its own corner's file.

On layout run M4 of release 2.1 (``runs/timing_160/reference_deviation_run_M4.txt``, 160 MHz files):

.. list-table:: Largest deviation, ps, layout run M4
   :header-rows: 1

   * - timed at
     - slow file
     - typical file
     - fast file
   * - slow
     - 0.4
     - 10.0 (``clk_scan``, shift)
     - 13.2 (``clk_core``, func)
   * - typical
     - 7.5 (``clk_scan``, shift)
     - 0.2
     - 4.5 (``clk_core``, func)
   * - fast
     - 10.8 (``clk_scan``, shift)
     - 3.2 (``clk_scan``, shift)
     - 0.1

On run M4 no corner's file stays within the 5 ps at all three corners; each corner's own file passes the reference check (``make clock-report-routed``), and a view reads its own corner's file.

On layout run N of release 2.2 (``runs/timing_160/reference_deviation_run_N.txt``, 160 MHz files):

.. list-table:: Largest deviation, ps, layout run N
   :header-rows: 1

   * - timed at
     - slow file
     - typical file
     - fast file
   * - slow
     - 0.1
     - 2.4 (``clk_core``, func)
     - 23.3 (``clk_link``, func)
   * - typical
     - 2.8 (``clk_core``, func)
     - 0.2
     - 7.1 (``clk_link``, func)
   * - fast
     - 2.0 (``clk_core``, func)
     - 1.8 (``clk_core``, func)
     - 0.1

On run N the slow and the typical corner's files stay within the 5 ps at all three corners (2.8 ps at most); the fast corner's file does not at the slow and typical corners. The per-corner files stay, and a view reads its own corner's file.

Port budgets
~~~~~~~~~~~~

Each budget is the maximum input and output delay from the mean clock arrival; the minimum is 0 ns from the same point (the specification, section 13).
The budgets are release 1.0's: the hand-off constraints of layout 1.1 give every port the same values (run "view comparison").

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
     - ``capture``
   * - ``smp_*``
     - 2.8 ns on ``clk_core``
     - 10 ns on ``clk_scan``
     - 2.8 ns on ``clk_core``
   * - ``lnk_*``
     - 4.0 ns on ``clk_link``
     - 10 ns on ``clk_scan``
     - 4.0 ns on ``clk_link``
   * - ``apb_*``
     - 11 ns on ``clk_apb``
     - 10 ns on ``clk_scan``
     - 11 ns on ``clk_scan``
   * - ``tst_si``, ``tst_so``
     - 2.8 ns on ``clk_core``, idle
     - 10 ns on ``clk_scan``
     - 10 ns on ``clk_scan``
   * - ``tst_scan_en``
     - held at 0
     - 10 ns on ``clk_scan``
     - 10 ns on ``clk_scan``; bounded at 40 ns to every ``SCE`` pin and SRAM enable (section 6)
   * - ``tst_mode``
     - held at 0
     - held at 1
     - held at 1
   * - ``rst_n``, ``tst_cap_core``, ``tst_cap_link``
     - asynchronous (section 5 and the specification, section 11.2)
     - asynchronous
     - asynchronous

Every input, clocks included, is taken as driven by ``sg13g2_buf_4``, and every output as loaded with 20 fF.
Design rules are a maximum transition of 1.0 ns and a maximum fanout of 8, with derates of 5% early and late on cells and nets.

Liberty models
~~~~~~~~~~~~~~

``flow/handoff/timing_model.tcl`` writes one model a grade and corner, each in a separate run of the tool, from the routed database, that corner's SPEF and the grade's ``func`` constraints of that corner (``final_func_CORNER.sdc`` or ``final_func_160_CORNER.sdc``) without their ``set_driving_cell`` lines (a driver would count into every arc).
The model depends on the grade: its ``clk_core`` ``minimum_period`` is the period less the worst setup slack, and the setup uncertainty that the grade's period sets enters it.
``make timing-model-grades`` writes both grades' models of each corner and lists the lines that differ; on layout run I they differ in the library name and in the ``clk_core`` ``minimum_period`` alone:

.. list-table:: ``clk_core`` ``minimum_period``, ns (``make timing-model-grades``, layout run I)
   :header-rows: 1

   * - corner
     - 142.9 MHz model
     - 160 MHz model
   * - slow
     - 6.07004
     - 6.05004
   * - typical
     - 3.77841
     - 3.75841
   * - fast
     - 2.50159
     - 2.48159

.. list-table::
   :header-rows: 1

   * - file
     - grade
     - library
     - standard-cell and SRAM corner
   * - ``sundog_ebc_slow.lib``
     - 142.9 MHz
     - ``sundog_ebc_slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - ``sundog_ebc_typ.lib``
     - 142.9 MHz
     - ``sundog_ebc_typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - ``sundog_ebc_fast.lib``
     - 142.9 MHz
     - ``sundog_ebc_fast_1p32V_m40C``
     - cells ``fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``
   * - ``sundog_ebc_160_slow.lib``
     - 160 MHz
     - ``sundog_ebc_160_slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - ``sundog_ebc_160_typ.lib``
     - 160 MHz
     - ``sundog_ebc_160_typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - ``sundog_ebc_160_fast.lib``
     - 160 MHz
     - ``sundog_ebc_160_fast_1p32V_m40C``
     - cells ``fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``

Each model holds setup and hold checks on the functional inputs, clock-to-output arcs on the functional outputs and ``tst_so`` (from ``clk_core``), and for ``clk_core``, ``clk_link`` and ``clk_apb`` the minimum and maximum clock tree path, minimum pulse width and minimum period.
``clk_scan``, ``tst_mode``, ``tst_scan_en`` and ``tst_si`` carry no arc: the models are of ``func`` mode only.
The limits of the models are listed in section 11.

5. Resets
---------

``rst_n`` is asynchronous and active low (the interface specification, section 6).

.. list-table::
   :header-rows: 1

   * - domain
     - synchronizer
     - clock
     - in test mode
   * - core
     - ``u_rst_core``
     - ``clk_core`` after ``u_occ_core``
     - bypassed: ``rst_n`` drives the domain's clears
   * - link
     - ``u_rst_link``
     - ``clk_link`` after ``u_occ_link``
     - bypassed
   * - APB
     - ``u_rst_apb``
     - ``clk_apb``, or ``clk_scan`` in test mode
     - bypassed
   * - clock controllers
     - ``u_occ_core.u_rst_sync``, ``u_occ_link.u_rst_sync``
     - free-running ``clk_core``, ``clk_link``
     - not bypassed

Each synchronizer asserts at once and releases after two edges of its clock.
A domain whose clock is stopped stays in reset after ``rst_n`` rises.
The APB domain sees the core domain's reset state through a two-flop synchronizer of its own, ``u_core_rst_sync`` (the interface specification, section 6.1).
The constraints bound the path from the ``rst_n`` port to both stages of each synchronizer by one period of its clock, so the chip times ``rst_n`` as an asynchronous input, with no setup or hold relation to a clock.

What the chip must do:

- Hold ``rst_n`` low, every time, for at least 4 periods of the slowest running functional clock: 80 ns with ``clk_apb`` running (the interface specification, section 6.2). The block asserts reset at any low level, so a shorter low pulse is a reset out of specification.
- Run ``clk_core``, ``clk_link`` and ``clk_apb`` for each domain to leave reset.
- In test mode, hold ``rst_n`` high through shift and capture (the specification, section 11.2).
- Apply ``rst_n`` after leaving test mode: the registers then hold the last scan load.
- Load the kernel banks again after test mode: capture pulses may write the SRAMs, and the kernel banks keep their contents over a reset (the interface specification, section 6.1).

6. Test program rules
---------------------

The block does not enforce these rules; the ``capture`` constraints rely on them, and check no hold relation between ``clk_core`` and ``clk_link``.
The window rules and their derivation are in the specification, section 11.1; the rules on mode changes are in "Timed simulation of the clock controllers", section "Rules of the test program".
T1 is the period of the controller whose request comes first, T2 that of the other.

.. list-table::
   :header-rows: 1

   * - rule
     - figure
     - reason
   * - ``tst_mode`` changes only while ``clk_core``, ``clk_link`` and ``clk_apb`` are stopped low
     - stopped at least 20 ns (one ``clk_apb`` period) before the change, started again at least 20 ns after it
     - ``tst_mode`` reaches the controllers' gate latches (``sg13g2_lgcp_1``) untimed, as every mode holds it constant, and ``u_tclk_apb`` switches on it alone
   * - ``tst_mode`` and ``tst_scan_en`` change only while ``clk_scan`` is low and no capture burst is open
     - none
     - the clock multiplexers (``sg13g2_mux2_2``) are plain: a select change while a selected clock is high cuts a pulse
   * - ``tst_scan_en`` rises into shift after ``tst_mode`` rises, and falls out of shift before ``tst_mode`` falls
     - at least 4.5 ns after ``tst_mode`` rises
     - ``tst_mode`` closes the gates before ``clk_scan`` is selected
   * - ``tst_mode`` is static in each mode: 0 in ``func``, 1 in ``shift`` and ``capture``
     - none
     - each mode's constraints hold it as a case value
   * - ``tst_scan_en`` falls before a capture request rises
     - at least 40 ns (one ``clk_scan`` period)
     - ``flow/capture.sdc`` bounds every ``SCE`` pin and every SRAM ``A_MEN`` and ``B_MEN`` at 40 ns from the port on this rule
   * - ``tst_mode`` and ``tst_scan_en`` stay constant after a request rises
     - 80 ns (two ``clk_scan`` periods)
     - a burst ends at most 6.5 functional periods after the request: 52 ns at ``clk_link``
   * - a request stays low before it rises
     - at least 40 ns
     - the edge detector needs one sample of the request low, plus one period for a metastable first stage: 16 ns at ``clk_link``
   * - ``tst_cap_core`` and ``tst_cap_link`` are armed in separate windows: the second request rises after the first, in either order
     - at least 40 ns, rising edge to rising edge
     - the first gate closes before the second can open when the spacing is at least 6.5 T1 - 2 T2: 29.487 ns with ``tst_cap_core`` first, 38.004 ns with ``tst_cap_link`` first ; at 40 ns the margin is 1.996 ns with ``tst_cap_link`` first
   * - ``clk_core`` and ``clk_link`` run at their functional periods through capture
     - 6.998 ns, 8.0 ns
     - each controller synchronizes its request and gives its two pulses on the free-running functional clock
   * - ``rst_n`` is high through shift and capture
     - none
     - the reset synchronizers are bypassed in test mode (section 5)

The run record "Clock controllers on the routed netlist, with delays" (``make timed-occ`` and ``make timed-occ-failing`` on layout 4023281) gives what the first rule guards against: with the rule kept, 36 ``tst_mode`` changes a corner and no clock-path violation at either corner; with ``tst_mode`` changing at 80 phases of ``clk_core`` and the clocks running, 6 gate-latch setup violations at the slow corner.
``make timed-occ-failing`` has not been repeated on layout 1.1.
``make timed-occ`` on layout 1.1 (run "timed controllers") passes at the slow and the fast corner: 36 ``tst_mode`` changes and 17 capture requests to each controller a corner, and no clock-path timing check violation.
Its other timing check violations are report-only: at the slow corner 178 before the first segment, 5 at synchronizer first stages and 1 on another data path, a setup check of ``u_qin.capture_data[0]$_DFF_PP0_`` at 13,490.280 ns; at the fast corner 4 at synchronizer first stages.
The shortest high and low phases at each monitor point, over all pulses, against the limit of each clock; same run:

.. list-table::
   :header-rows: 1

   * - point
     - instance and pin
     - slow, high / low
     - fast, high / low
     - limit
   * - ``clk_core_mux``
     - ``u_occ_core.u_mux.u_cell/X``
     - 3.503 / 3.495 ns
     - 3.503 / 3.495 ns
     - 3.289 ns
   * - ``clk_core_west``
     - ``gen_slice[0].u_slice.above$_DFFE_PP0P_/CLK``
     - 3.506 / 3.492 ns
     - 3.515 / 3.483 ns
     - 3.289 ns
   * - ``clk_core_east``
     - ``gen_slice[15].u_slice.above$_DFFE_PP0P_/CLK``
     - 3.487 / 3.511 ns
     - 3.504 / 3.494 ns
     - 3.289 ns
   * - ``clk_link_mux``
     - ``u_occ_link.u_mux.u_cell/X``
     - 4.004 / 3.996 ns
     - 4.003 / 3.997 ns
     - 3.760 ns
   * - ``clk_link_west``
     - ``u_rst_link.sync_stage1$_DFF_PN0_/CLK``
     - 3.800 / 4.200 ns
     - 3.929 / 4.071 ns
     - 3.760 ns
   * - ``clk_link_east``
     - ``u_qout.capture_data[23]$_DFF_PP0_/CLK``
     - 3.804 / 4.196 ns
     - 3.930 / 4.070 ns
     - 3.760 ns
   * - ``clk_apb_mux``
     - ``u_tclk_apb.u_mux.u_cell/X``
     - 10.035 / 9.965 ns
     - 10.017 / 9.983 ns
     - 9.400 ns
   * - ``clk_apb_west``
     - ``u_apb.state[1]$_DFFE_PP0P_/CLK``
     - 9.804 / 10.196 ns
     - 9.928 / 10.072 ns
     - 9.400 ns
   * - ``clk_apb_east``
     - ``u_apb.apb_prdata[20]$_DFFE_PP0P_/CLK``
     - 9.804 / 10.196 ns
     - 9.929 / 10.071 ns
     - 9.400 ns

At the ``clk_link`` east leaf the high phase at the slow corner is 3.804 ns against 3.760 ns: a margin of 0.044 ns.
The smallest margin is at ``clk_link_west``, high phase, slow corner: 3.800 ns against 3.760 ns, 0.040 ns.

Masks for capture
~~~~~~~~~~~~~~~~~

In ``capture``, every endpoint of a path between ``clk_core`` and ``clk_link``, and between either and ``clk_scan``, is a synchronizer's first stage or a register that takes qualified data across clocks.
The test program masks these endpoints.
``scripts/report_exceptions.tcl`` (``make exceptions``) lists them, one a line with instance, pin, row of the crossing table (the specification, section 11.2), class and clocks, in ``build/pnr/reports/capture_crossing_endpoints.txt``; the list of record is its copy ``runs/capture_crossing_endpoints.txt``.
The list of layout 1.1 (run "crossing report") holds 122 endpoints, all ``D`` pins, in the same rows and numbers as the list of layout 4023281:

.. list-table::
   :header-rows: 1

   * - row
     - class
     - from
     - to
     - endpoints
   * - ``gray_pointer``
     - synchronizer
     - ``clk_core``
     - ``clk_link``
     - 18
   * - ``gray_pointer``
     - synchronizer
     - ``clk_link``
     - ``clk_core``
     - 18
   * - ``core_ready``
     - synchronizer
     - ``clk_core``
     - ``clk_link``
     - 1
   * - ``apb_request``
     - synchronizer
     - ``clk_scan``
     - ``clk_core``
     - 1
   * - ``apb_request_data``
     - qualified
     - ``clk_scan``
     - ``clk_core``
     - 50
   * - ``core_acknowledge``
     - synchronizer
     - ``clk_core``
     - ``clk_scan``
     - 1
   * - ``core_answer_data``
     - qualified
     - ``clk_core``
     - ``clk_scan``
     - 33

The same run finds no path between two clocks without an exception.
The 50 ``apb_request_data`` endpoints (``u_regs.op_addr``, ``op_wdata``, ``op_write`` and ``thresh_chan``) have new instance names in layout 1.1: their registers run on a gated clock and have no enable, so ``$_DFFE_PP0P_`` became ``$_DFF_PP0_``. The other 72 names are the same.
The list of record, ``runs/capture_crossing_endpoints.txt``, is that of layout 4023281; the masks for layout 1.1 take the names from the generated list.
Endpoints reached from ``rst_n`` and ``tst_scan_en``, which are static through the window, and the controllers' request synchronizers, which are not scanned, are left out of the list, as are the ``tst_so`` ports.
The registers that capture an SRAM's read data are masked too: the chains do not load the SRAMs' contents.
They are not in the generated list.

``make capture-test`` on layout 1.1 (run "capture test") masks 414 of the 6,293 scan flops: the 122 endpoints of the generated list, 43 synchronizer first stages and 288 SRAM capture registers, with overlaps counted once.
It gives 8 patterns in the ``clk_core`` window and 8 in the ``clk_link`` window, each window with 47,032 bits compared and 3,312 masked.
Results: 16 passed and 0 failed at zero delay, with the slow SDF and with the fast SDF.

7. Scan
-------

- Eight chains, ``tst_si[i]`` to ``tst_so[i]``, shifted on ``clk_scan`` with ``tst_mode`` 1 and ``tst_scan_en`` 1 (the specification, section 12).
- Chains are stitched by location after global placement, with lengths within 10% of each other. A lockup latch (``sg13g2_dllrq_1``) stands at every change of clock domain; along a chain the domains follow in the order ``clk_apb``, ``clk_link``, ``clk_core`` (``flow/settings.tcl``).
- The clock controllers' flops are not scanned. Every SRAM holds ``MEN`` low while ``tst_scan_en`` is 1 and keeps its contents.
- Every register group's clock gate (``sg13g2_slgcp_1``) has its ``SCE`` pin on the scan-enable tree with the flops' ``SCE`` pins, so every gate is open while ``tst_scan_en`` is 1 (the specification, section 11.3).

Chains of layout 1.1 (run "layout"; the ``SCE`` pins from run "netlist count"; the lockup latches against release 1.0's from run "view comparison"):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - scanned flops
     - 6,293 in 8 chains
   * - chain lengths, chains 0 to 7
     - 785, 786, 787, 786, 789, 786, 787, 787
   * - lockup latches
     - 10, with release 1.0's names, chains and clocks, between other flops
   * - unscanned flops
     - 14, the clock controllers' own, the same as on layout 4023281
   * - scan-enable tree
     - 953 buffers in 6 levels
   * - ``SCE`` pins on the scan-enable tree
     - 6,293 flops and 2,020 clock gates, each reached from ``tst_scan_en`` through buffers only

Stage 7 (``flow/7_scan_stitch.tcl``) writes the chain description ``build/pnr/scan_chains.txt``. The scan check of ``make own-checks-routed`` traces the chains again on the routed database, compares them with it, and writes the routed description ``build/pnr/final_scan_chains.txt``, which ``make handoff`` copies as ``sundog_ebc_scan_chains.txt``.
It gives per chain its ports and length, each flop in shift order (position 0 next to ``tst_si``) with its functional clock, and each lockup latch with the flops and clocks on either side.
Instance names are those of the hand-off netlist, with brackets escaped by a backslash.
The routed description of layout 1.1 (run "scan check") gives the same lengths as stage 7.
Against release 1.0's description it holds 4 new flops (``u_ker0.read_load`` to ``u_ker3.read_load``), 3,415 flops under new names (the suffix ``$_DFFE_PP0P_`` or ``$_DFFE_PP1P_`` became ``$_DFF_PP0_`` or ``$_DFF_PP1_``), no flop on another clock, and other lengths and another order along each chain (run "view comparison").
The test program takes the chains from the layout 1.1 description.

8. Supplies and power grid
--------------------------

- One supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS`` (``flow/util.tcl``, ``connect_supplies``).
- Grid (``flow/5_pdn.tcl``): Metal1 rails of 0.44 um on the rows; Metal5 straps east-west, 2.0 um wide at a 52.92 um pitch; TopMetal1 straps north-south, 2.2 um wide at a 75.6 um pitch, 13.6 um offset. Over the SRAMs, Metal5 straps of 2.0 um at a 40 um pitch join the macros' Metal4 supply pins to TopMetal1.
- The supply pins are every TopMetal1 strap of the block. TopMetal2 is reserved for the chip.

This command sorts the supply pin shapes of the hand-off LEF by net, width and length:

.. code-block:: sh

   awk '
   /^  PIN / { pin = $2 }
   /^        RECT / && pin ~ /^V(DD|SS)$/ {
       if ($5 - $3 > 800) print pin, "width", $4 - $2, "core height"
       else print pin, "width", $4 - $2, "short, x", $2, "y", $3, "to", $5
   }' build/handoff/sundog_ebc.lef | sort | uniq -c

Result on layout 1.1 (run "pin count"), the same as on layout 4023281:

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal1 shapes
     - across the core height
     - short
   * - ``VDD``
     - 50, each 2.2 um wide
     - 47
     - 3: y 11.12 to 140.08 um at x 2647.62 and 3103.62 um; y 483.21 to 635.67 um at x 2809.50 um
   * - ``VSS``
     - 50, each 2.2 um wide
     - 47
     - 3: y 10.71 to 140.49 um at x 2652.18 and 3108.18 um; y 479.43 to 639.45 um at x 1277.34 um

The IR limit is 3% static drop on each rail (``signoff/sundog_ebc.limits.toml``).
The sign-off ``ir`` check feeds each net at all its pin shapes on their highest layer, so the figure below assumes a feed at every TopMetal1 strap, the short ones included.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, ``VDD``
     - 0.098% (1.18 mV)
     - sign-off ``ir``, layout 1.1
   * - static IR drop, ``VSS``
     - 0.077% (0.928 mV)
     - sign-off ``ir``, layout 1.1

The block's power is given under "Release 1.1".

For the figure to hold, the chip's TopMetal2 straps and TopVia2 must feed every one of the 100 TopMetal1 shapes: east-west TopMetal2 straps that cross all the north-south straps, with straps over the y ranges of the short shapes above.
A strap left unfed raises the block's drop above the figure; that drop is not measured here.
The block's drop is part of the 3%, and the chip's own drop from its supply pads to the TopMetal1 straps adds to it.

9. Fill and density
-------------------

The block holds filler cells but no Activ, poly or metal fill, and fill is left to the chip.
The kit's density rules, run once on the block alone (run "density", on the layout of ``26d02c8``, not on layout 4023281 or layout 1.1), fail the global minimum density of every layer but GatPoly:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - kit's range
     - 800 um window rule
   * - Activ
     - 33.69%
     - 35% to 55%
     -
   * - GatPoly
     - 24.25%
     - at least 15%
     -
   * - Metal1
     - 26.34%
     - 35% to 60%
     -
   * - Metal2
     - 14.57%
     - 35% to 60%
     - fails in 16 windows
   * - Metal3
     - 20.66%
     - 35% to 60%
     - fails in 15 windows
   * - Metal4
     - 14.21%
     - 35% to 60%
     - fails in 16 windows
   * - Metal5
     - 16.73%
     - 35% to 60%
     - fails in 16 windows
   * - TopMetal1
     - 5.73%
     - 25% to 70%
     -
   * - TopMetal2
     - 0.00%
     - 25% to 70%
     - reserved for the chip

The chip's fill step must add Activ, poly and Metal1 to TopMetal1 fill over the block.
Fill in Metal1 to Metal5 adds coupling that the hand-off SPEF does not hold; the chip's timing after fill needs parasitics extracted with it.
The density run has not been repeated on layout 4023281 or on layout 1.1.

10. Hand-off views
------------------

``make handoff`` (``flow/route.mk``) writes 32 views into ``build/handoff/``: the Liberty models and constraints of both grades (20 views in release 1.3.1, at 142.9 MHz alone; 13 before release 1.2, 14 in releases 1.2 and 1.3).
The list of record is ``build/handoff/MANIFEST.txt``, which ``make handoff-list`` writes with each view's size, SHA-256 and the commit it was built from; it writes no list when a view is missing or empty.
The list of layout 1.1 holds the 13 views and names commit ``f0df0c5-dirty``: the checkout held a change to ``runs/signoff.csv`` only, the figures that a sign-off run with ``--record`` writes, which no stage of the flow reads (run "hand-off views").
``make check-lef-pins`` checks every pin and shape of the hand-off LEF against the routed DEF; on layout 1.1 it passes with 691 pins, 789 shapes and 0 faults (run "LEF against DEF").

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``sundog_ebc.gds``
     - layout, merged with the kit's cell and SRAM layouts (``scripts/merge_gds.py``)
   * - ``sundog_ebc.lef``
     - abstract (section 2)
   * - ``sundog_ebc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty timing model per corner, ``func`` mode, 142.9 MHz grade (section 4)
   * - ``sundog_ebc_160_slow.lib``, ``_160_typ.lib``, ``_160_fast.lib``
     - Liberty timing model per corner, ``func`` mode, 160 MHz grade (section 4)
   * - ``sundog_ebc.v``
     - netlist, without fill cells
   * - ``sundog_ebc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics from the kit's pattern extraction rules, which are nominal; the slow file scales wire capacitance by 1.12 and the fast file by 0.88 in its ``*C_UNIT`` line, as the sign-off extraction does
   * - ``sundog_ebc_MODE_CORNER.sdc``, nine files
     - constraints of the 142.9 MHz grade (``flow/MODE.sdc``) for each mode (``func``, ``shift``, ``capture``) and corner (``slow``, ``typ``, ``fast``); section 4, "Hand-off constraints" and "Analysis views"
   * - ``sundog_ebc_MODE_160_CORNER.sdc``, nine files
     - constraints of the 160 MHz grade (``flow/MODE_160.sdc``) for each mode and corner; section 4, "Hand-off constraints" and "Analysis views"
   * - ``sundog_ebc_scan_chains.txt``
     - chain description (section 7)
   * - ``sundog_ebc_spares.txt``
     - spare cells: instance, cell, island, place, orientation, and the nets of used spares (from release 1.2)

11. SRAM views and known limits
-------------------------------

SRAM views
~~~~~~~~~~

The four kernel banks are ``RM_IHPSG13_1P_256x32_c2_bm_bist``; the four accumulator banks and both queues are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (the specification, section 4).
The flow reads the kit's SRAM LEF and Liberty (``flow/settings.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - SRAM Liberty
     - standard cell Liberty
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - fast
     - ``fast_1p32V_m55C``
     - ``fast_1p32V_m40C``

Known limits
~~~~~~~~~~~~

- ``tst_so`` shows each chain's last flop in every mode, so it toggles in ``func``.
- The SRAMs' BIST inputs are tied inactive; no memory BIST reaches the ports.
- The Liberty models cover ``func`` mode only; ``shift`` and ``capture`` are timed from the netlist, SPEF and mode SDCs.
- The Liberty models leave out the path exceptions with ``-to`` (the model writer says so in ``build/handoff/logs/timing_model_*.log``), so ``rst_n``, ``tst_cap_core`` and ``tst_cap_link`` carry setup and hold checks against the functional clocks, where the block bounds them by a maximum delay with no hold check. The chip cuts those checks, as the ports are asynchronous.
- The models' minimum clock tree path of ``clk_core`` and ``clk_link`` ends at the controllers' own flops (section 3), not at a tree sink; the Liberty table under "Release 1.1" gives it against the maximum. Balance on the mean arrival of section 3, not on the models' minimum.
- The capture masks of record (``runs/capture_crossing_endpoints.txt``) carry release 1.0's instance names; 50 of them differ in layout 1.1 (section 6).
- ``tst_mode`` reaches the gate latches of ``u_occ_core`` and ``u_occ_link`` with no timing check in any mode, and ``u_tclk_apb`` switches on it alone. Only the test program's rule of section 6, with the three functional clocks stopped low, keeps a ``tst_mode`` change from cutting a pulse; the block does not enforce it, and the specification, section 11.1, does not state it. Its other form, the block held in reset with the clocks stopped, is not simulated.
- The IR figure assumes a feed at every TopMetal1 strap (section 8).
- The block has no Activ, poly or metal fill (section 9).
- The registers that capture SRAM read data are masked in capture but not listed in the generated mask list (section 6).
