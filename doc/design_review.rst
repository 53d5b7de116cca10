Design review
=============

The plan was reviewed twice before design work, by reading: ordinary operation, limits, errors, mode changes and budgets. Each finding below was worked through a concrete case. The plan was changed for each, and the specification records the fix. No requirement was eased.

Severity: *high* corrupts output data or hangs an interface; *medium* misses a stated target; *low* costs margin only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - At the throughput limit the next edge waits 7 cycles behind the running edge and up to 4 for the drain, then 8 more to its first write: 15 to 19 cycles against the cap of 11.
     - medium
     - Latency counted from the cycle the edge is at the head and in the window. Four edges in flight; a new edge's first group issues the next cycle; the drain takes four fixed single cycles a frame and no pop precedes one. Pop to first write is 6 cycles.
     - ``HTW_MAX`` read and ``FIGURE head_to_write`` printed in every bench run; workload and burst phases.
   * - DR-2
     - An edge with ``n0 = d+1`` popped two cycles before the drain reads ``d+1``: the drain sends ``d+1`` without tap 0, and tap 0 lands in the word that now stands for ``d+65``.
     - high
     - The window is tested against the drain position at the first group's issue cycle, which the fixed drain cycles make exact. Late edges apply their step at the next undrained sample and drop the residual.
     - Bench window run: ``n0 = d+1`` arriving at each of the 32 cycles of a frame; every frame compared with the model.
   * - DR-3
     - After power-up or a reset in traffic the ring holds old or random sums for up to 64 frames.
     - high
     - All 256 words of each accumulator bank are written 0 after every core reset and on ``ENABLE``; nothing pops and ``smp_o_valid`` stays low until done.
     - Bench reset run; sign-off gate simulation from random and all-ones starts.
   * - DR-4
     - With ``clk_core`` stopped and ``rst_n`` released, an APB read never completes.
     - high
     - ``apb_pslverr`` at once while the core domain is in reset; 64-cycle time-out.
     - Bench APB run with ``clk_core`` stopped.
   * - DR-5
     - 257 queued edges at 9.1 cycles each wait 73 samples; an edge 47 samples late reads as 17 ahead and is written 64 samples after its time.
     - high
     - ``lnk_i_ready`` falls at N entries, N derived from ``LANES`` (specification, section 6.6).
     - Bench full-queue run.
   * - DR-6
     - A pending-step store covering a 32-sample window needs 7,168 flops, 23% of the planned cells.
     - medium
     - Window W = 2 samples; edges further ahead wait at the head; 16 x 2 slots.
     - Bench window run with ``n0 = d+W`` and ``d+W+1``; cell count at first synthesis.
   * - DR-7
     - A rising crossing with ``x1`` equal to the threshold gives a quotient of 1024/1024, kept as 0 in 10 bits: the event is stamped one sample early.
     - high
     - The quotient is kept to 11 bits and carries into the sample index.
     - Bench crossing run with ``x1`` exactly at each threshold, both directions.
   * - DR-8
     - A core trunk chained west to east spreads the taps by 1.26 ns over 2,800 um; with SRAM pins 0.3 ns early the skew is 1.56 ns against 0.6.
     - medium
     - Unloaded feeder to mid-strip, then a balanced tree to equal-delay taps with equal leaf levels.
     - Own skew and insertion report after the first clock tree; sign-off ``clocks``.
   * - DR-9
     - The first floorplan's lower row needs 3,582 um against a 3,300 um die.
     - medium
     - West zone of 60 um; ``u_ker2`` and ``u_ker3`` face to face at the east end; rows checked against the 52% outline.
     - Trial floorplan and placement picture with no macro overlap.
   * - DR-10
     - Port buffer, clock gate, select and root cost 0.85 to 1.1 ns, not 0.4: insertion 3.1 to 3.36 ns with derate.
     - medium
     - At most three cells in the controller path; budget 1.0 + 0.8 + 0.8 ns, 2.73 ns with derate.
     - Own insertion report at the slow corner, east-end sinks, every mode.
   * - R2-1
     - A 16-bit coefficient times a 12-bit step rounded to 24 bits by dropping 4 bits: three close edges of step 2047 near -1 wrap the sum to +4.6 million, an error of 8,192 step units.
     - high
     - Q1.15 coefficients; products rounded by 7 bits to 8 fraction bits; sums hold +/-32,768 step units; the level is aligned to 8 fraction bits before rounding and saturation.
     - Model arithmetic tests; bench close-edges and saturation runs.
   * - R2-2
     - After an APB time-out the next write completes without being carried out, because the old request still stands.
     - high
     - The request and its data stay up until the late acknowledge, which is discarded; accesses meanwhile fail at once. A timed-out write may still take effect.
     - Bench APB core-stopped run with a second write after the time-out.
   * - R2-3
     - An edge stamped 10.25 taken as ``n0`` 10, phase 8 is placed at 9.75: later edges come out earlier.
     - high
     - ``n0`` is the first sample at or after the edge; phase and weight come from ``(1024 - frac) mod 1024``.
     - Model tests (10.25 gives ``n0`` 11, phase 24); bench window and workload runs with the model's kernel.
   * - R2-4
     - The link accepts about 90 edges while the core is in reset or disabled; they pass later as new edges, 64 samples late, and none is counted.
     - high
     - ``lnk_i_ready`` stays low until a synchronized ``core_ready`` (out of reset, cleared, enabled); ``u_qin`` is flushed while the block is not running (``ENABLE`` 0 or the clear), P-8.
     - Bench reset run with ``clk_core`` stopped after ``rst_n`` rises; disable and enable in traffic.
   * - R2-5
     - A threshold lowered under the state, or the first frame after reset, makes the divider divide by zero or give a negative quotient.
     - high
     - A crossing is reported only when ``x0`` lies on the far side of the threshold; the first frame only sets ``x0`` and the state.
     - Model tests; bench crossing run.

Review of the signed-off layout
-------------------------------

The layout signed off at ``5b9acf5`` was read again as a hand-off: constraints, flow stages, own checks and run records. Each finding below was changed, and the run named closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - LR-1
     - Gray pointers launched on ``clk_core`` every 6.998 ns were bounded at 8.0 ns, so two successive pointer values could mix in the synchronizer.
     - high
     - Every crossing bounded at 6.998 ns, the shorter period of its pair; the crossing table gives each row's endpoints, bound and reason (the specification, section 11.2).
     - Sign-off ``slack`` on the new bounds; ``runs/exceptions.rst``.
   * - LR-2
     - Crossing exceptions were written clock to clock, so any path between two domains was bounded and passed.
     - medium
     - Exceptions end on the crossing table's endpoints (``flow/sdc/crossings.tcl``).
     - ``make exceptions`` (``scripts/report_exceptions.tcl``), seen to fail on the old constraints and on a clock-to-clock copy; ``runs/exceptions.rst``.
   * - LR-3
     - The capture windows were separate by the plan's word only: a test program pulsing both controllers in one pattern captures core-to-link paths untimed.
     - high
     - The rule is the test program's, with its spacing (the specification, section 11.1); the capture-mode crossing endpoints are listed for the masks.
     - Bench and ``occ_tb`` assertions, seen to fire on requests raised together; ``runs/capture_crossing_endpoints.txt``.
   * - LR-4
     - ``tst_scan_en`` was held by case analysis in every mode, so its tree to every ``SCE`` pin and SRAM enable was never timed.
     - medium
     - The clock selection is held at the controllers' select pins; the port is timed in shift and bounded at 40 ns in capture.
     - Sign-off ``slack`` in shift and capture; ``make closure-report``; ``runs/exceptions.rst``.
   * - LR-5
     - ``rst_n`` had no bound into the controllers' reset synchronizers in shift.
     - medium
     - ``rst_n`` bounded at 6.998 ns into every clear in shift and capture; the crossing listed for shift.
     - Sign-off ``slack`` and ``crossings`` in shift.
   * - LR-6
     - The hand-off SDC and Liberty models were written before parasitics and scenes, so ``at_mean_arrival`` chose reference registers that sign-off did not.
     - medium
     - Stage 14 defines each mode's scenes with the final SPEF before it writes the constraints and models.
     - ``runs/handoff_constraints.rst``.
   * - LR-7
     - The routed own checks read the placed database, where the lockup clock test is true by construction.
     - medium
     - Floorplan and scan checks on ``final.odb``; lockup clocks traced to their selector; chain description from ``final.odb``.
     - ``make own-checks-routed``; the scan check seen to fail on a lockup moved to its capturing clock.
   * - LR-8
     - Stage 12 balanced the shift trees at the slow corner only, while the fast corner binds.
     - medium
     - Balance on the worse of the slow and fast gaps.
     - ``make clock-report-routed`` at slow, typical and fast, tables in ``runs/``.
   * - LR-9
     - The controllers' pulses were shown on the RTL with zero-delay models only.
     - high
     - Timed simulation of the routed netlist with SDF at the slow and fast corners. It found that ``tst_mode`` changing while the functional clocks run can shorten a pulse; the test program changes it only with them stopped (the specification, section 11.1).
     - ``make timed-occ``, ``make timed-occ-failing``; ``runs/timed_occ.rst``.
   * - LR-10
     - No test shifted a pattern in, captured at speed and shifted it out, and the bench had no shift phase.
     - high
     - Capture test on the routed netlist; bench run ``shift``.
     - ``make capture-test`` (``runs/capture_test.rst``); sign-off ``mutants``.
   * - LR-11
     - The kit's extra DRC rules were never run, supply current density was not checked, and the IR figure's feed was not a stated chip requirement.
     - medium
     - One DRC run with the extra rules; an own current-density check; the feed written in the integration notes.
     - ``runs/drc_extra.rst``, ``runs/current_density.rst``, ``doc/integration.rst``.

Review of release 1.0 and of the power-recovery plan
----------------------------------------------------

Release 1.0 was read again with one ``make signoff`` from a clean clone. The plan for the power-recovery release (register clock gates, at most 50 mW) was then reviewed before any layout. Each finding below was changed or answered, and the run named closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RR-1
     - The flow's timer read func setup 0.08 to 0.17 ns worse than sign-off on the release layout (+0.222 ns against +0.392 ns), with no stated cause. Clock-gate enable slack rests on that timer.
     - medium
     - Cause found by changing one setting at a time on the release layout: the flow read the kit's standard-cell Liberty (revision 0.1.4) and sign-off the platform's (0.1.3), 0.120 to 0.252 ns on the 10 worst func paths; the rest is the flow's own extraction (within 2 ps with sign-off's SPEF). The flow now reads the platform's Liberty. On the release 1.1 layout 12 of 30 endpoints lie within 20 ps and the rest within 30 ps but one (70 ps); this stays open.
     - ``runs/correlation.rst`` (``make correlate``).
   * - RR-2
     - No spare cells: a functional fix after tape-out needs new base layers.
     - low
     - Not done in this release. Spare-cell islands and a rehearsed metal-only ECO are left to a later release; README lists it.
     - None yet.
   * - RR-3
     - README named release 1.0 by a tag that a copy of the repository may not carry.
     - low
     - README names each release by its commit; the tag is kept as well.
     - README.
   * - RR-4
     - The ``clk_link`` high phase at the east leaf was 3.776 ns against the 3.760 ns pulse limit at the slow corner; a change to the link tree can take it under.
     - medium
     - The ``clk_link`` domain gets no gate and its tree is built as before; every layout is measured again.
     - ``make timed-occ`` on the new layout (``runs/timed_occ.rst``).
   * - PR-1
     - A gate below the taps adds a stage to gated flops only: about 0.3 ns at the slow corner, which breaks the 0.6 ns skew in shift and makes hold paths from gated to ungated flops fail.
     - high
     - Each gate copy drives at most 4 flops within 60 um (stage 8). The tree builder takes the gates' clock pins as sinks and balances the branches behind them against the ungated flops, so the gate stands in place of a leaf stage. Moving each gate's clock pin one level above its leaf after the tree was tried first and left 244 of 690 gates without room under the fanout limit of 8. The clock report decides at the tree and on the routed layout.
     - ``make clock-report`` and ``make clock-report-routed``, three modes, three corners; sign-off ``slack``.
   * - PR-2
     - A gate on ``clk_link`` would shorten its high phase below the controller's pulse limit (3.776 ns today, 16 ps of margin).
     - medium
     - The ``clk_link`` domain is not gated.
     - ``make timed-occ`` at both corners.
   * - PR-3
     - The SRAM enables already rise only for used accesses, so the SRAMs' 13.1 mW cannot fall; the whole 21 mW must come from flops and the clock tree, and the divider of ``u_xdet`` (660 flops) has no enable.
     - medium
     - SRAM enables unchanged. A budget by register group before any layout; valid-qualified loads for pipelines that idle, the divider first.
     - ``runs/power.rst`` (``make power-budget``); sign-off ``power``.
   * - PR-4
     - Each gated flop loses its hold multiplexer, so utilization falls inside the fixed outline, below the own check's band.
     - medium
     - Outline, band heights, signal pins and straps as release 1.0 (the pin placer alone had moved 676 of 689 pins for the new netlist, and the smaller bands had moved the supply straps). Utilization is reported against the freeze's 51.86% and not padded.
     - ``make utilization``; ``make check-lef-release``.

Review of release 1.1 and of the spare-cell plan
------------------------------------------------

Release 1.1 was read again with one ``make signoff`` from a clean clone (RV rows), and the plan for releases 1.2 (spare-cell islands) and 1.3 (a metal-only revision with change C-1) was reviewed before any layout (SR rows). The rows give the release and the run that closes each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RV-1
     - Power stood 0.32 mW under its 50 mW target; any change to placement or the tree could take it over.
     - medium
     - The first layout with islands drew 52.80 mW: ``improve_placement`` had carried register groups' gates away from their flops, which grew the tree. Stage 8 holds the gates fixed while it runs. Release 1.2 draws 49.30 mW.
     - Sign-off ``power`` (``runs/signoff_c0a9ab9.txt``, ``runs/power.rst``).
   * - RV-2
     - Skew 31 ps under its limit; flop spread 0.456 ns against the plan's 0.3 ns share.
     - medium
     - Reported at every layout. Release 1.2: skew 0.539 ns worst (``clk_scan``, shift, slow), flop spread 0.324 ns; the spread stays over the plan's share and is listed.
     - ``make clock-report-routed``, three corners (``runs/clocks_routed_*.txt``).
   * - RV-3
     - Stage 12 routed one named net again (``_06528_``), cause unknown.
     - medium
     - Cause found: where four segment ends of one layer meet at a via of the net, sign-off's extraction leaves a branch without a resistor in some orders of the net's DEF paths; the router, sign-off's ``routing`` and ``lvs`` checks and the flow's extraction read such nets whole. Stage 12 finds such nets with ``scripts/check_route_junctions.py`` and routes them again; the named list is gone. On the release 1.2 layout the check found none.
     - Sign-off ``parasitics`` with no named net; ``make check-route-junctions``; ``runs/rv3_extraction.rst``.
   * - RV-4
     - ``runs/clock_gating.rst`` and ``runs/census.rst`` disagreed with the layouts they name.
     - low
     - Both corrected; each names its run.
     - The records.
   * - RV-5
     - The extra DRC rules, density rules and ``make timed-occ-failing`` ran on release 1.0's layout only.
     - medium
     - Run on the release 1.2 layout: extra DRC rules clean, density rules fail as on release 1.0 (no fill), failing inputs 4 of 4. On release 1.3: extra DRC rules clean, density rules fail as on release 1.2, failing inputs 4 of 4.
     - ``runs/drc_extra.rst``, ``runs/density.rst``, ``runs/timed_occ.rst``.
   * - RV-6
     - The flow's timer read func setup 5 to 30 ps better than sign-off, not traced on the new layout.
     - low
     - Traced net by net on the first layout with islands: the flow's via resistance (2 ohm against 20 ohm) reads 48 to 141 ps too much slack, its extracted capacitance 22 to 51 ps too little; with both of sign-off's values all 30 endpoints lie within 7 ps. A flow change (LEF via resistance before extraction in stages 12 and 14) is measured but not made; listed open.
     - ``make correlate``, ``make correlate-trace``; ``runs/correlation.rst``.
   * - SR-1
     - Spare flops would have no clock in a metal-only revision.
     - high
     - Each register island's two flops hang on the island's own ``sg13g2_slgcp_1``, a balanced sink of the ``clk_core`` tree with ``GATE`` and ``SCE`` tied low; 21 closed gates draw 45 uW.
     - ``make clock-report-routed`` on release 1.2; sign-off ``clocks``, ``power``.
   * - SR-2
     - One sticky bit cannot follow four counters.
     - medium
     - Change C-1 specifies ``STATUS[5:2]``, one bit a counter, each cleared by its own counter's write, which wins over a set. Release 1.3 makes it from four spare flops on two island gates.
     - ``make c1-test``: 44 checks, 0 errors on the C-1 RTL and on release 1.3's routed netlist with the slow and fast SDF; 47 errors on release 1.2's RTL and on its routed netlist (``tests/c1/README.rst``).
   * - SR-3
     - The flow's late repairs change base layers.
     - high
     - Stage ``13_1_revision`` applies the change list to stage ``13_fill`` and routes the touched nets only; it runs no placement, sizing, repair or diode insertion, and fails on any added, removed, resized, moved or turned instance (seen to fail on a cell moved by one site and on a resized cell). The base layout is rebuilt from release 1.2's netlist (``rtl/release_1.2``) and is byte for byte release 1.2's (``make check-base-views``).
     - ``make revision-stage-checks`` (13 bad inputs refused); sign-off ``frozen`` (placement, base layers, clock tree, pins, outline); ``flow/revision/README.rst``.
   * - SR-4
     - The plan spoke of metal fill that the block does not have.
     - medium
     - The block carries no fill. ``make check-base-layers`` XORs every layer below Metal1 of release 1.3's GDS against release 1.2's, filler and decap cells included, and lists the changed layers; it fails on a moved, removed or swapped cell. The integration notes say that the chip keeps its base-layer fill over the block and redoes only its metal fill.
     - ``make check-base-layers`` (``runs/base_layers.txt``); ``doc/integration.rst``, Release 1.3.
   * - SR-5
     - Used spare flops and the counters' top value escape test.
     - medium
     - The scan check fails on a used spare flop that is neither chained nor listed with its capture mask (seen to fail on a copy with one spare flop wired to a design cell, and on release 1.3's layout before its four ``STOPPED`` flops were listed). ``flow/revision/spare_flop_masks.txt`` lists them with ``u_regs.ack_rdata[2]`` to ``[5]``; the capture test masks those. The C-1 test deposits ``0xFFFFFFFE`` in each counter, alone and two together, on the RTL and on the revised routed netlist with the slow and fast SDF.
     - ``make checks``, ``make c1-test``, ``make c1-test-wrapping``.

Review of releases 1.2 and 1.3, and of the release 1.3.1 and 2.0 plan
------------------------------------------------------------------------

Releases 1.2 and 1.3 were read again with one ``make signoff`` from a clean clone of release 1.3's records (RT rows). The plan for releases 1.3.1 (hand-off constraints per corner) and 2.0 (a 160 MHz grade on one layout) was reviewed against the requirements and the kit's Liberty files (GR rows). The rows give the release and the run that closes each; a row of release 2.0 stays open until its run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RT-1
     - README called the block signed off while ``make signoff`` ended with EXIT 2 on an own check (the routed clock report's ``clk_link`` reference line at the fast corner, 0.0079 ns over the nearest register against 0.005 ns), and ``signoff/pending`` was empty.
     - high
     - The miss stood as project row ``clock_report_routed`` in ``signoff/pending`` and README said "not signed off" until the fix of RT-2 passed; the row was removed once the check passed.
     - Release 1.3.1: ``make signoff`` from a clean clone (``runs/release_1.3.1.txt``).
   * - RT-2
     - One hand-off constraint file served three corners that resolve differently: on ``clk_link`` no register lies within 5 ps of the nearest at all three corners (``runs/reference_registers_1.2.rst``).
     - high
     - Stage 14 writes one file a mode and corner, each in a session with that corner's Liberty and SPEF alone; the reference check reads each corner's files. In release 2.0 the ``clk_link`` branches are to be built of like cells, so that one file a mode and grade passes.
     - ``make clock-report-routed`` passes at all three corners; ``make clock-report-wrong-corner`` fails the check on the slow corner's files at the fast corner (7.9 ps on ``clk_link``, 7.4 ps on ``clk_scan`` in shift); ``make reference-deviation`` (``runs/reference_deviation_1.3.1.txt``). Release 2.0: the ``clk_link`` branches are not rebuilt of like cells. On layout run I the slow corner's files pass at all three corners (4.2 ps at most) and the fast corner's fail at the slow corner (14.1 ps on ``clk_core``); on layout run L the slow corner's pass at all three and the fast corner's fail at the slow corner (9.0 ps on clk_scan in shift). The per-corner files stay, and ``make clock-report-wrong-corner`` tries every pairing and passes when one fails. Open: like-cell branches and a single file a mode and grade.
   * - RT-3
     - Tool names and commands stood outside ``tools/``, and make targets were named after the equivalence tool.
     - medium
     - Tool commands only in ``tools/`` (``tools.mk``, ``tools.sh``, ``simulate.sh``, ``pnr.sh``, ``equiv_revision.mk``); every other file speaks of the synthesis tool, the router, the simulator and the equivalence check; targets ``equiv``, ``equiv-placed``, ``equiv-revision``, ``equiv-revision-base``.
     - ``make tool-names`` in ``make ci`` (seen to fail on a file naming a tool).
   * - RT-4
     - The flow's timer disagreed with sign-off by more than 20 ps (via resistance; RV-6), and ``make correlate`` failed.
     - medium
     - Every extraction of the flow (stages 11, 12 and 14) runs sign-off's extractor with the technology LEF's via resistance (``flow/extract.tcl``, ``extract_cut_resistance``). The LEF's via resistance alone in the router's own extraction left 0 of 30 endpoints within 20 ps: that extraction adds about 0.048 fF a via.
     - ``make correlate`` on release 1.3's layout with stage 14's new extraction: 30 of 30 endpoints within 0.001 ns (``runs/correlation.rst``). Release 2.0, layout run L: 30 of 30 endpoints within 0.001 ns of sign-off at 160 MHz (``make correlate``).
   * - RT-5
     - Four used spare flops (``STOPPED``) are on no chain; the capture test masks ``u_regs.ack_rdata[2]`` to ``[5]``.
     - low
     - Accepted for release 1.3 and 1.3.1 and listed. In release 2.0, C-1 is synthesized RTL and these flops are ordinary chain flops.
     - Release 2.0 (``175ebcc``, layout run L; ``runs/release_2.0.txt``): the scan check of ``make checks`` passes, 6,426 scan flops on 8 chains, none left out, no spare flop used. ``make capture-test`` at 6.25 ns: 16 patterns, 48,096 bits compared a window, 3,312 masked, 0 mismatches at zero delay and with the slow and fast SDF; 3,312 bits masked a window against release 1.3's 3,344 (the ``STOPPED`` flops' read registers no longer masked). Run I's capture test stopped on an empty spare-mask file; ``flow/capture_test.mk`` leaves that file out where no spare flop is used.
   * - GR-1
     - The SRAM read budget at 6.25 ns left out the read register's own setup (0.32 to 0.33 ns at the slow corner); the kernel read (``u_ker*`` ``A_DOUT`` to its read register) was not among the paths to fix, and a stage between pop and first write would move ``d_c`` a cycle and change ``smp_o_data``.
     - high
     - The kernel read is closed by clock lead and read registers at the macro pins, never by a stage between pop and first write.
     - Release 2.0: sign-off ``slack`` at 6.25 ns on layout run L: +0.132 ns at 160 MHz, +0.860 ns at 142.9 MHz (``u_acc0.read_data[3]``, func). ``make sram-lead`` on run L, 160 MHz, slow corner: read paths +0.131 ns or more, leads 0.066 to 0.272 ns. ``make port-traces``: 13 of 13 bench runs equal to release 1.3's RTL. No stage was added between pop and first write.
   * - GR-2
     - The 0.3 + 0.3 ns split of the skew limit was already broken (flop spread 0.324 ns in release 1.3).
     - high
     - Each SRAM's clock leads its own read registers by what its read path needs (about 0.25 ns); flop spread at most 0.25 ns; the cost to paths into the SRAMs and from the read registers budgeted in the same table.
     - Release 2.0: ``make sram-lead`` (six tables, func mode, both grades, three corners) gives each SRAM clock pin's lead on its read registers, the lead its read path needs, and the slack into the SRAM and from the read registers; on run L every setup slack is positive and no read path needs a lead (the lead it needs is below 0 for every pin; ``u_acc0`` ``A_CLK`` sits on a leaf net, 0.066 ns ahead). ``make clock-report-routed`` on run L, slow corner, every mode, both grades: flop spread 0.232 ns, skew of flops and SRAMs 0.393 ns, insertion 2.252 ns. Attempts: the tap balance (runs B and F, 0.318 and 0.528 ns), the builder's slew aim (run I, 0.226 ns but 0.353 ns with the reset synchronizer's early clock two levels up), that early clock one level up (runs J and K, 0.240 and 0.260 ns), stage 12's trim of leaf sizes (run L, 0.232 ns from 0.260 ns).
   * - GR-3
     - GDS equal by SHA-256 fails on a correct rebuild: the GDS writer stamps the date.
     - medium
     - The final DEF, the netlist and the abstract LEF are compared by SHA-256 with release 1.3's, the GDS by an XOR of every layer.
     - ``make check-release-layout`` on release 1.3.1's clean-clone build (``runs/release_1.3.1_layout.txt``); the XOR fails on release 1.2's GDS.
   * - GR-4
     - The plan called the 50 mW goal locked; it is the project's goal at 142.9 MHz since release 1.1. The 160 MHz grade's 56 mW is locked. The link domain and leakage do not scale with ``clk_core``, so 142.9 MHz binds slightly harder.
     - medium
     - Wording fixed: 50 mW is the project's goal at 142.9 MHz, 56 mW the 160 MHz grade's locked limit.
     - Release 2.0: sign-off ``power`` on layout run L: 50.461 mW at 160 MHz; 46.111 mW at 142.9 MHz (run G: 53.103 mW). The clock tree's slew aim (``cts_max_slew``) took the tree from 22.3 mW (run G, 142.9 MHz) to 15.279 mW at 142.9 MHz and 16.972 mW at 160 MHz (run L); 46.111 mW in all at 142.9 MHz against the 50 mW goal, 50.461 mW at 160 MHz against the locked 56 mW (``runs/timing_160/power_classes.txt``).
   * - GR-5
     - A timer that binds one SDC to a mode and Liberty and SPEF to a corner would use one corner's file at another corner.
     - medium
     - The integration notes give one analysis view a mode and corner, each with its own file, and the deviation when a file is used at another corner (largest 10.9 ps, ``clk_link`` at the slow corner with the typical or fast file).
     - Integration notes, "Release 1.3.1"; ``make reference-deviation``.

Weaknesses found by the project
-------------------------------

These came from runs and from reasoning during the design. Each is listed with its state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P-1
     - The thresholds (512 bits), the 256-bit output frame register and the detector's operands ran between the north band and the engine band: 1,446 nets across the accumulator row, which blocks Metal1 to Metal4. Global routing overflowed by 23,873 tracks.
     - high
     - Each slice holds its thresholds and its part of the output frame register; thresholds are written over a broadcast bus and read back through one 32-bit multiplexer; the drain sends one drain group's samples at a time; the detector sits in the north band. About 190 nets cross. Channels sized from their nets.
     - ``runs/route.rst`` and ``runs/floorplan_rework.rst``; every output port compared cycle by cycle before and after the change in all nine bench runs; ``tests/unit/crossing_nets.py``.
   * - P-2
     - The clock controllers' flops were reset by the raw ``rst_n``, so its release was asynchronous to the functional clock.
     - medium
     - An own reset synchronizer on the functional clock, never bypassed.
     - Sign-off ``crossings`` on the placed design.
   * - P-3
     - While the inbound queue holds a backlog, ``head_to_write`` grows with it; the cap of 11 cycles holds only for the traffic of the specification, section 8.
     - low
     - None in the design: the cap is stated for that traffic. The bench clears ``HTW_MAX`` after a saturated phase has drained and says so.
     - Bench ``workload`` and ``fullqueue`` runs.
   * - P-4
     - Placement and clock-tree repair grow the standard-cell area: 52% at the floorplan becomes 54.4% placed and 56.2% after the clock tree.
     - medium
     - The outline is fixed from the routed layout's area at RTL freeze.
     - ``make utilization`` on the routed database: 52.51% of the core that was fixed at RTL freeze for 52%.
   * - P-5
     - The ``clk_core`` feeder and trunk take 1.77 to 1.91 ns against the 0.8 ns budget; insertion is 2.78 ns at the slow corner against 3.0, on placement wire estimates.
     - medium
     - None in the tree. On the routed layout the feeder and trunk take 1.154 ns at the slow corner, still over 0.8 ns; the port and controller take 0.403 ns of 1.0 ns and the leaves 0.520 ns of 0.8 ns, so the insertion of 2.077 ns stays under the plan's 2.6 ns and the 3.0 ns limit.
     - ``make clock-report-routed`` on the routed SPEF of each corner; first measured on placement estimates (``runs/cts_timing.txt``).
   * - P-6
     - The specification and the RTL disagreed in four places: a kernel access was said to take 3 core cycles more (the RTL takes 2 for a read, none for a write); ``XDET_ENABLE`` written 0 was said to stop writes to ``u_qout`` from the next cycle (the RTL still writes the event whose division ends in the cycle of the write); ``STATUS`` was said to reset to 0 (it reads ``0x00000001`` during the clear after reset); ``SAMPLE`` with ``ENABLE`` at 0 was said to hold the last sample drained (it holds the sample of the period in which ``ENABLE`` fell).
     - low
     - The interface specification states the RTL's behaviour in each case; the RTL is unchanged.
     - Bench ``apb`` run (answer times, ``STATUS``, ``SAMPLE``); bench ``crossing`` run, segment ``crossing_1`` (``XDET_ENABLE`` written 0 at 2 to 33 cycles after a crossing frame).
   * - P-7
     - The flow extracted the routed wires with the kit's ``*.magic.rules`` files, which are written for another extractor: about 0.9 fF a um of wire, a routed setup slack of -7.4 ns at the slow corner where the pattern rules give +0.8 ns. Stages 11 and 13 and the hand-off SPEF used them.
     - high
     - Every corner is extracted with the kit's pattern rules, as sign-off does.
     - Stage 11 report; sign-off ``slack`` on the routed layout.
   * - P-8
     - ``u_qin`` was flushed only while ``ENABLE`` was 0, one entry a cycle. At LANES 2, with 37 events queued behind an early head, ``CTRL`` written 0 and then 1 by two back-to-back APB writes (``ENABLE`` 0 for about 23 core cycles) left 14 events that the next run popped: ``EDGE_COUNT`` 14, ``LATE_COUNT`` 14, ``LEVEL[1]`` 413. At LANES 4 with 90 queued, 67 came back, 16 of them as taken edges with their residuals.
     - high
     - The flush runs while the block is not running, through the clear after ``ENABLE`` rises (the specification, section 6.1).
     - ``inbound_tb`` (``tests/unit/run_inbound.sh``), LANES 2 and 4; ``engine_tb`` expects a flush pop in every cycle that the block is not running with the head valid.
   * - P-9
     - The head was classed from ``(n0 - d) mod 64`` alone. An event late at its handshake that waited behind an early head for 30 samples wrapped into the early class: event B on channel 9, step +1000, 5 samples late behind event A early by 30 samples, reached the head at ``(n0 - d) mod 64`` = 30, waited 28 samples more and was popped as taken, its step and residual 64 samples after its time.
     - high
     - ``u_qin`` stamps each entry with the drain count when it arrives on the core side. The head keeps the class of ``(n0 - d) mod 64``, and is late once its age reaches its distance at arrival plus 32, where its distance is -32 or less (the specification, sections 6.1, 6.2 and 6.6).
     - ``inbound_tb``, LANES 2 and 4; ``engine_tb`` with early heads up to 32 samples and late events up to 30 samples behind them, LANES 2 to 4; ``queue_tb`` checks each entry's stamp; model tests of the class rule.
   * - P-10
     - A first form of the P-9 repair classed every head from its distance at arrival read from -31 to 32. The locked ``window`` run's event "n0 = d + 32, early for 30 samples" on channel 6 is handshaken three cycles before its group drains: it arrived at distance 33, read as -31, and was popped late (``LATE_COUNT`` 0x21 for 0x20).
     - high
     - The head keeps the class of ``(n0 - d) mod 64``; the stamp only tells a distance of -32 or less, with the distance at arrival read from -30 to 33 (the specification, section 6.2).
     - ``make port-traces`` against release 2.0's RTL: 13 of 13 locked runs equal at the ports.
   * - P-11
     - The stamp store of the P-9 repair (364 registers) took the routed layout to 54.38% of the fixed core, over the floorplan check's 53% and ``make utilization``'s 52 +/- 2%. The flow, not the RTL, added most of what could go: one tie cell per tied SRAM pin (2,023 cells, 14,682 um2), hold repair with buffers alone (3,296 cells, 25,106 um2), and clock gate copies split by count (2,296 gates, 1,530 of them with one or two flops).
     - medium
     - Up to 8 neighbouring tied SRAM pins share a tie cell; hold repair may use the kit's delay cells; each gate copy takes the nearest flops, at most 5 within 60 um. The scan check and the tracing procedures follow delay cells as buffers.
     - Layout run N: ``make own-checks-routed`` passes, utilization 52.86%; sign-off ``--record`` SIGNOFF PASS at both grades, clock pins within 150 ps at the typical corner (``runs/timing_160/layout_runs.rst``).
