Sundog-EBC integration notes
============================

Notes for placing ``sundog_ebc`` in the chip.
Behaviour is given in the specification (``doc/specification.rst``) and at the ports in the interface specification (``doc/interface.rst``).
Figures from runs name the run; ``runs/README.rst`` lists the runs.

Block
-----

``sundog_ebc`` is the event-to-sample boundary converter: one flat block in IHP SG13G2 with ten 256x32 SRAMs, built with ``LANES`` = 2.
It converts edge events from the emulator link into 256-bit sample frames and input frames back into edge events, with an APB register port.
It is signed off: the whole sign-off run gives ``SIGNOFF PASS`` on the layout that ``make gds`` builds (``README.md`` names the run and its commit).

Outline and pins
----------------

The outline fixed for RTL freeze (``flow/settings.tcl``) is a die of 3552.96 x 888.30 um, aspect 4.00: 7,360 sites of 0.48 um and 229 rows of 3.78 um, within core margins of 10.08 um at the sides and 11.34 um at the top and bottom.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pin layers
   * - north
     - ``smp_*``; channel c's frame pins within the c-th sixteenth of the width
     - Metal2, Metal4
   * - south
     - ``lnk_*``, in the 48 um gap between ``u_qin`` and ``u_qout``
     - Metal2, Metal4
   * - west
     - ``apb_*``, ``clk_*``, ``rst_n``, ``tst_*``
     - Metal3
   * - east
     - none
     - none

``flow/3_pins.tcl`` places the pins, at least 20 um from the corners.
The interface specification, section 1, gives each port's edge.
Signals use Metal1 to Metal5, and the power grid Metal1, Metal5 and TopMetal1; TopMetal2 is left to the chip (the specification, section 14).
The abstract LEF (``flow/handoff/abstract.tcl``, ``write_abstract_lef -bloat_occupied_layers``) blocks every layer the block uses over its whole area, so the chip routes across it on TopMetal2 only.

Supplies and power grid
-----------------------

- One supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS`` (``flow/util.tcl``, ``connect_supplies``).
- Grid (``flow/5_pdn.tcl``): Metal1 rails of 0.44 um on the rows; Metal5 straps east-west, 2.0 um wide at a 52.92 um pitch; TopMetal1 straps north-south, 2.2 um wide at a 75.6 um pitch, 13.6 um offset. Over the SRAMs, Metal5 straps of 2.0 um at a 40 um pitch join the macros' Metal4 supply pins to TopMetal1.
- The TopMetal1 straps are the block's supply pins. The chip feeds them from its TopMetal2 grid.
- IR drop: the limit is 3% static drop on each rail (``signoff/sundog_ebc.limits.toml``). The run "full pass at RTL freeze" gave 0.086% on ``VDD`` and 0.075% on ``VSS`` with a feed at every TopMetal1 strap (sign-off ``ir``; ``runs/rtl_freeze_pass.rst``). The chip's drop to the straps adds to the block's, so the chip's share of the 3% is what the block leaves.
- Power: 71.2 mW at the typical corner with the bench's workload activity, same run (``runs/signoff.csv``, ``power_mw``).

Clocks
------

Four clock ports on the west edge: ``clk_core`` 6.998 ns, ``clk_link`` 8.0 ns, ``clk_apb`` 20 ns and ``clk_scan`` 40 ns, asynchronous to each other (the specification, section 11).
``clk_core`` and ``clk_link`` pass the clock controllers ``u_occ_core`` and ``u_occ_link``, a clock gate and a multiplexer each; ``clk_apb`` passes the multiplexer ``u_tclk_apb`` (the specification, section 11.1).
The clock trees lie inside the block.
Insertion delay is under 3.0 ns, controller included, in every mode, and skew within a domain is at most 0.6 ns (the specification, section 13).
On the routed layout, ``make clock-report-routed`` gives 2.077 ns of ``clk_core`` and 2.216 ns of ``clk_link`` insertion at the slow corner, and skew of 0.318 ns and 0.224 ns (``README.md``).
Port budgets count from the mean clock arrival inside the block (the specification, section 13), and every input is taken as driven by ``sg13g2_buf_4``, every output as loaded with 20 fF.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``tst_mode``
     - ``tst_scan_en``
     - constraints
     - clocks defined
   * - ``func``
     - 0
     - 0
     - ``flow/func.sdc``
     - ``clk_core``, ``clk_link``, ``clk_apb``
   * - ``shift``
     - 1
     - 1
     - ``flow/shift.sdc``
     - ``clk_scan``; ``clk_core`` and ``clk_link`` for the controllers' own flops
   * - ``capture``
     - 1
     - 0
     - ``flow/capture.sdc``
     - ``clk_core``, ``clk_link``, ``clk_apb``, ``clk_scan`` (APB domain)

The mode files source their parts from ``flow/sdc/``: clocks (``clock_*.tcl``), port budgets (``ports_*.tcl``) and drivers, loads, design rules and derates (``electrical.tcl``).
They call ``at_mean_arrival`` from the sign-off tool's ``/opt/signoff/sdc.tcl``.
The hand-off SDCs, written by stage 14 with ``write_sdc``, hold the resolved values and need neither.

Scan
----

- Eight chains, ``tst_si[i]`` to ``tst_so[i]``, shifted on ``clk_scan`` with ``tst_mode`` 1 and ``tst_scan_en`` 1 (the specification, section 12).
- Chains are stitched by location after global placement, with lengths within 10% of each other. A lockup latch (``sg13g2_dllrq_1``) stands at every change of clock domain; along a chain the domains follow in the order ``clk_apb``, ``clk_link``, ``clk_core`` (``flow/settings.tcl``).
- The clock controllers' flops are not scanned. Every SRAM holds ``MEN`` low while ``tst_scan_en`` is 1 and keeps its contents.
- Stage 7 (``flow/7_scan_stitch.tcl``) writes ``build/pnr/scan_chains.txt``: per chain its ports and length, each flop in shift order with its functional clock, and each lockup latch. The file comes with each layout run and is not kept in the repository. ``make handoff`` copies it as ``sundog_ebc_scan_chains.txt``.
- Capture: each ``tst_cap_core`` or ``tst_cap_link`` request gives its domain two functional clock pulses; the two controllers are armed in separate windows (the specification, section 11.1).

Hand-off views
--------------

``make handoff`` (``flow/route.mk``) writes into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``sundog_ebc.gds``
     - layout, merged with the kit's cell and SRAM layouts (``scripts/merge_gds.py``)
   * - ``sundog_ebc.lef``
     - abstract
   * - ``sundog_ebc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Liberty timing model per corner, from the ``func`` constraints without driving cells, one session a corner
   * - ``sundog_ebc.v``
     - netlist, without fill cells
   * - ``sundog_ebc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics from the kit's pattern extraction rules, which are nominal; the slow file scales wire capacitance by 1.12 and the fast file by 0.88 in its ``*C_UNIT`` line, as the sign-off extraction does
   * - ``sundog_ebc_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints per mode
   * - ``sundog_ebc_scan_chains.txt``
     - chain description of the netlist: each chain's ports and length, its flops in shift order with their functional clocks, and its lockup latches

SRAM views
----------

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
------------

- The Liberty models cover ``func`` mode only; ``shift`` and ``capture`` are timed from the netlist, SPEF and mode SDCs.
- ``tst_so`` shows each chain's last flop in every mode, so it toggles in ``func``.
- The SRAMs' BIST inputs are tied inactive; no memory BIST reaches the ports.
- The IR figure assumes a feed at every TopMetal1 strap.
- The block holds filler cells but no Activ, poly or metal fill. The kit's density rules, run on the block alone, fail the global minimum densities of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 and the 800 um window coverage of Metal2 to Metal5 (``runs/density.rst``). The chip's fill step must add Activ, poly and Metal1 to TopMetal1 fill over the block; TopMetal2 is the chip's.
