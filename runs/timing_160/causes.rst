Causes of the failing paths at 6.25 ns
======================================

The failing groups are those of ``release_1.3_layout.txt``: release 1.3's routed layout at 6.25 ns, func mode, slow corner, flow timer, 95 failing endpoints, worst -0.635 ns, total -22.5 ns.
Each group's cause is read from its worst path and from the same paths in synthesis at 6.25 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - run
   * - ``release_1.3_paths.txt``
     - every failing endpoint with its slack, and the worst path of each group with the clock network expanded, capacitance, slew and fanout
     - ``group_paths.tcl`` in a router session on ``build/pnr/final.odb`` and ``final_slow.spef`` (release 1.3's layout), ``flow/func_160.sdc``
   * - ``synth_release_1.2_base.txt``
     - worst path of each path group of this file, on release 1.3's layout netlist before the revision: release 1.2's RTL synthesized at 6.998 ns (``make synth-base``), timed at 6.25 ns
     - ``synth_groups.tcl`` in OpenSTA: ideal clocks, 2.1 fF a sink, no wire resistance; the core reset net at 0.2 ns slew
   * - ``synth_release_1.3_rtl.txt``
     - the same groups on release 1.3's RTL synthesized at 6.25 ns
     - ``make synth SYNTH_GRADE=160`` at commit ``38c4714`` (release 1.3's RTL), then ``synth_groups.tcl``
   * - ``synth_release_2.0_regs_only.txt``
     - the same, with change (a) alone
     - ``make synth SYNTH_GRADE=160`` with the RTL of commit ``f286674``, then ``synth_groups.tcl``
   * - ``synth_release_2.0_rtl.txt``
     - the same, with changes (a) and (b)
     - ``make synth SYNTH_GRADE=160`` with the RTL of commit ``5e80cd4``, then ``synth_groups.tcl``
   * - ``synth_trial_nonrestoring.txt``
     - the same, with ``trial_nonrestoring_xdet.v`` in place of ``rtl/ebc_xdet.v``
     - the synthesis tool on ``tools/synth.tcl`` with ``SYNTH_BASE_DIR`` naming a folder that holds the trial file, ``SYNTH_SDC=flow/func_160.sdc``, RTL of commit ``5e80cd4`` otherwise; then ``synth_groups.tcl``
   * - ``port_compare.txt``
     - port-trace comparison of the RTL of commit ``5e80cd4`` with release 1.3's RTL on every locked-bench run
     - ``compare_ports.sh``

The difference between a group's slack in the layout and in ``synth_release_1.2_base.txt`` is what layout added to that netlist: wires, buffers, scan flops, gated-clock skew, less what repair gained.

Groups
------

Slack: release 1.3's layout at 6.25 ns, func, slow corner.
Synthesis columns: the group's worst slack in ``synth_release_1.2_base.txt`` (1.2 net) and ``synth_release_1.3_rtl.txt`` (1.3 RTL).

.. list-table::
   :header-rows: 1

   * - group (endpoints)
     - worst slack
     - 1.2 net / 1.3 RTL
     - cause
     - fix
     - by
   * - ``u_regs -> u_regs`` (49: 46 counter gate enables, ``xout_count[29]``, ``late_count[31]``, ``ack_rdata[4]``)
     - -0.635 ns
     - no C-1 / +2.084 ns (``regs_detect``)
     - Logic depth. The all-ones detect of a 32-bit counter reaches its gate enable in the cycle in which the counter is read. Release 1.3 takes it from the incrementer's ripple carry chain (19 cells, 4.6 ns) through two spare cells of island ``i50``; the counter launches on its gated clock, 0.27 ns after the ungated leaf that clocks the gate.
     - (a): the detect from a flop of the counter's group, loaded with the counter a cycle ahead
     - RTL
   * - same group: ``xout_count[29]``, ``late_count[31]`` (-0.032, -0.022 ns)
     - -0.032 ns
     - -0.366 / +0.684 ns (``regs_counters``)
     - Synthesis at 6.998 ns: a ripple incrementer (22 cells).
     - fresh synthesis and layout at 6.25 ns
     - layout
   * - same group: ``ack_rdata[4]`` (-0.077 ns)
     - -0.077 ns
     - +1.172 / +2.010 ns (``regs_read``)
     - Placement of the revision: ``STATUS[4]`` passes spare multiplexer ``spare_i50_mux2_1_0``; ``op_addr[11]`` drives 0.121 pF at 0.623 ns slew.
     - fresh layout without the revision's spare cells
     - layout
   * - ``u_regs -> spare`` (6: the four ``STOPPED`` flops and the two sticky gates, spare islands ``i39``, ``i48``)
     - -0.460 ns
     - no C-1 / +2.084 ns (``regs_detect``)
     - As the gate enables: the detect from the carry chain, then four spare cells (0.87 ns) to the spare flop.
     - (a), and a fresh layout that places the ``STOPPED`` flops as cells of ``u_regs``
     - RTL
   * - ``u_xdet -> u_xdet`` (19: ``div_den``, ``div_rem`` to ``div_rem``)
     - -0.213 ns
     - -0.226 / +0.554 ns (``xdet_divider``)
     - Synthesis at 6.998 ns and placement. One restoring stage: a 17-bit compare (20 cells, 3.3 ns), then the 16-bit result multiplexer, whose select passes four buffers and inverters (0.8 ns). ``div_den[97]`` drives 0.109 pF at 0.693 ns slew (0.87 ns clock to output): ``u_xdet`` lies along 2 mm of the north band (``div_den[97]`` at x 1670 um, its first load at 1256 um, ``div_rem[114]`` at 1136 um). Layout and its repair left this netlist's figure where synthesis had it (-0.226 ns in synthesis, -0.213 ns in the layout). Synthesis at 6.25 ns gives +0.440 to +0.554 ns with the same stage; a non-restoring stage gives +0.527 ns (see "Divider stage").
     - fresh synthesis and layout at 6.25 ns; read the stage on the first layout at 6.25 ns
     - layout
   * - ``gen_slice[*] -> u_xdet`` (6: pending flags to ``div_den``, ``div_rem``, ``div_tag`` of slot 0)
     - -0.140 ns
     - +2.148 / +2.162 ns (``slices_to_xdet``)
     - Wire. Nine cells of logic and eight buffers or inverters; the path runs from ``gen_slice[3].u_slice.pending`` at x 666 um through the pick (x 439 to 611 um) and the operand multiplexer (x 1307 um) to ``div_den[13]`` at x 3208 um, on nets of 0.209, 0.239 and 0.152 pF: 2.3 ns more than in synthesis. The pick across the band and the operand multiplexer of 16 slices share one cycle.
     - (b): a registered selection; each group of four slices loads its lowest pending crossing's operands into a register of the group, the group pick is registered, and stage 0 reads the picked group's register
     - RTL
   * - ``u_acc1 -> u_acc1`` (5), ``u_acc0`` (1), ``u_acc2`` (1): ``bypass1`` to ``write1_data``
     - -0.172 ns
     - +0.126 / +1.019 ns (``acc_bypass``)
     - Synthesis at 6.998 ns and sizing: the bypass select passes six buffers (1.1 ns), the 24-bit add is largely a ripple of ``a21o`` cells (4.0 ns).
     - fresh synthesis and layout at 6.25 ns
     - layout
   * - ``gen_slice[*] -> gen_slice[*]`` (6: ``thresh``, ``x0`` to ``num``)
     - -0.115 ns
     - -0.402 / +0.362 ns (``slice_thresh_operands``)
     - Synthesis at 6.998 ns: one subtractor serves ``rise_num`` and ``fall_num`` behind an operand multiplexer, so the comparison ``x0 > low`` (15 cells) precedes the subtract.
     - fresh synthesis and layout at 6.25 ns
     - layout
   * - ``u_regs -> thresh_rd_data[0]``, ``[2]`` (2)
     - -0.061 ns
     - +3.527 / +3.535 ns (``thresh_readback``)
     - Placement. ``thresh_chan[3]`` at (1269, 461) um, the readback multiplexer along the band from x 1036 to 2167 um, ``thresh_rd_data[0]`` at (2500, 446) um, below the accumulator row: the select and the result cross the row in one cycle, on four nets of 0.108 to 0.234 pF. The RTL registers the result so that they cross in separate cycles.
     - a fresh layout with ``thresh_rd_data`` in the north band
     - layout

Divider stage
-------------

A non-restoring stage takes the add or subtract from the sign flop of the slot before, so no multiplexer follows the adder; a zero flag carried down the slots gives the rounding.
``trial_nonrestoring_xdet.v`` holds it.
It passed ``tests/unit/xdet_tb.sv`` (7,258 events), and a bit-level model of its equations agreed with the restoring stages on 482,916 operand pairs.
In synthesis at 6.25 ns it gave +0.527 ns, against +0.440 ns for the restoring stage with the same other RTL: the synthesis tool builds the 17-bit add as a ripple of 26 cells, as it builds the compare.
Release 2.0 keeps the restoring stage.
The stage's slack moved from +0.554 to +0.228 ns between two synthesis runs whose RTL differed in ``ebc_regs`` alone, so its figure depends on the synthesis run.

Synthesis at 6.25 ns
--------------------

``make synth SYNTH_GRADE=160`` (``flow/func_160.sdc``), then ``make synth-timing SYNTH_GRADE=160`` (OpenSTA, ideal clocks, 2.1 fF a sink) and ``synth_groups.tcl``.
Slack in ns; cells and area from the synthesis tool's ``results.txt``, area in um2 with the SRAM macros.

.. list-table::
   :header-rows: 1

   * - RTL, commit
     - cells
     - registers
     - area
     - worst internal clk_core path (synth-timing)
     - func WNS (synth-timing)
   * - release 1.3, ``38c4714``
     - 27,256
     - 6,311
     - 1,285,950
     - +0.268, ``u_engine.gen_lane[0].u_lane.interp_step[1]`` to ``result[20]``
     - -240.14, recovery at the unbuffered core reset net (5,878 sinks), which layout buffers
   * - change (a), ``f286674``
     - 27,231
     - 6,315
     - 1,286,092
     - +0.148, ``gen_slice[10].u_slice.x0[1]`` to ``den[15]`` (func mode only)
     - -240.30, the same
   * - changes (a) and (b), ``5e80cd4``
     - 27,414
     - 6,440
     - 1,291,496
     - +0.111, ``u_engine.gen_lane[1].u_lane.interp_step[1]`` to ``result[11]``
     - -245.67, the same

Worst slack of each group (``synth_groups.tcl``), ns:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3 RTL
     - change (a)
     - changes (a) and (b)
   * - ``regs_detect``
     - +2.084
     - +5.120
     - +5.114
   * - ``regs_gate_enable``
     - +2.261
     - +1.997
     - +1.840
   * - ``regs_stopped``
     - +1.997
     - +1.758
     - +1.648
   * - ``regs_counters``
     - +0.684
     - +0.572
     - +0.600
   * - ``regs_read``
     - +2.010
     - +1.142
     - +1.346
   * - ``thresh_readback``
     - +3.535
     - +3.533
     - +3.533
   * - ``xdet_divider``
     - +0.554
     - +0.228
     - +0.440
   * - ``slices_to_xdet``
     - +2.162
     - +2.061
     - +2.884
   * - ``xdet_select``
     - -
     - -
     - +2.981
   * - ``slices_take``
     - +2.812
     - +2.593
     - +3.208
   * - ``slice_thresh_operands``
     - +0.362
     - +0.347
     - +0.299
   * - ``acc_bypass``
     - +1.019
     - +0.803
     - +0.615

The groups whose cause is layout keep +0.30 to +0.62 ns in synthesis at 6.25 ns with ideal clocks and wires of 2.1 fF a sink (``regs_counters``, ``xdet_divider``, ``slice_thresh_operands``, ``acc_bypass``), and ``thresh_readback`` +3.5 ns against 3.6 ns that layout added in release 1.3.
These figures are not a layout; the first layout at 6.25 ns decides them.

Function
--------

``compare_ports.sh`` ran every locked-bench run on the RTL of commit ``5e80cd4`` and on release 1.3's RTL (``port_compare.txt``): 13 of 13 runs pass.
The ports on ``clk_core``, ``clk_apb``, ``clk_scan`` and ``lnk_i`` agree edge for edge, the same words leave on ``lnk_o`` in the same order (1,196 in ``workload``, 1,841 in ``crossing``, 3,738 in each ``minreset`` run), and in the same ``clk_link`` cycles.
Neither change moves the cycle in which an event is written to ``u_qout`` or dropped: the selection register takes the place of slot 0.
