Layout runs toward the 160 MHz grade
====================================

Each row is one run of the flow with ``FLOW_GRADE=160`` (clk_core at 6.25 ns, setup uncertainty 0.19 ns), from synthesis or from the first stage whose inputs changed.
Slack is func mode at the slow corner unless the row says otherwise, in ns.
"Flow" figures are the flow's own timer; "sign-off" figures are ``signoff run signoff/sundog_ebc_160.toml --only ...`` on that layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
     - result
   * - A
     - 03118a4
     - Release 2.0 flow: the layout from the synthesized netlist of the C-1 RTL (synthesis at 6.998 ns), no revision stage; the router's own extraction
     - Routed, GDS in 9 min 12 s. Flow: setup +0.210, hold +0.112 (fast). Sign-off ``slack`` and ``electrical`` pass: setup +0.186, hold +0.111. Sign-off ``clocks`` fails: 6 clock pins over 150 ps at the typical corner (222 ps at ``u_xdet.div_rem[58]``). Own clock report, slow: clk_core insertion 2.278 ns, flop spread 0.378 ns, flops and SRAMs 0.588 ns.
   * - B
     - 833e8a3 (``r20c``)
     - A, with the flow's extraction by sign-off's extractor and the LEF's via resistance (``runs/correlation.rst``), and the tap balance of stage 10 (``flow/clock_balance.tcl``)
     - Routed. Flow: setup +0.199, hold +0.104. Own clock report, slow: insertion 2.752 ns, flop spread 0.318 ns, flops and SRAMs 0.536 ns; the taps' mid-ranges 2.511 to 2.652 ns (from 1.988 to 2.224 ns mean in run A).
   * - C
     - 66b6974
     - B, with the release 2.0 RTL (``runs/timing_160/causes.rst``) synthesized at 6.25 ns, clock gates gathered again after ``improve_placement`` (stage 8)
     - Stage 11 stops: a ring on ``spare_i49_lo_0`` (an a22oi spare with all four inputs on one tie net) through five rounds, at other seeds and with 55 neighbouring nets routed again.
   * - D
     - 93371a5
     - C, with each island's inputs on its tie-low cells in turn (stage 5_1)
     - Routed without a ring. Stage 12 stops: after hold repair (940 cells) func setup -0.026, capture +0.056, shift +0.126. The worst path is the reset recovery from ``u_rst_core.sync_stage2`` (west edge) to ``gen_slice[11]`` through 40 repair buffers.
   * - E
     - 5bf952a
     - D, with the core reset synchronizer and its test-mode selector at the die middle (1776, 380 um)
     - Stage 12 stops: func -0.001, capture -0.071 (``rst_n`` from the west pin through the middle to the far clears). Reverted (``71758f1``).
   * - F
     - cacb46c
     - D, with the core reset synchronizer's last stage on the early clock (stage 9, two levels above its leaf)
     - Routed, GDS. Flow: setup +0.043 (func and capture), hold +0.101 (fast). Own clock report, slow corner, fails: clk_core insertion 3.020 ns (limit under 3.0), flop spread 0.528 ns, flops and SRAMs 0.730 ns (limit 0.6), port flops 0.357 ns from the mean (limit 0.3); typical and fast pass. The tap balance had added stages on global-route arrivals of 1.821 to 2.745 ns. The balance is now off (``balance_rounds 0``).

Open
----

- The reset tree of the core domain (5,878 clears across 3.5 mm) does not meet recovery at 6.25 ns in func mode after hold repair (run D), nor the capture-mode bound of ``rst_n`` with the synchronizer at the die middle (run E). Candidate fixes not yet run: a designed reset tree (a buffered spine with equal taps, as planned for ``smp_i_valid``), hold repair that leaves the reset's recovery paths their margin, or the synchronizer's last stage replicated per region (an RTL change that keeps the release cycle).
- Clock slew on the gate copies of ``u_xdet`` (run A) is fixed in stage 8 (gates gathered again); no sign-off ``clocks`` run has been made on a layout with the fix, as no later run reached GDS.
- The flop spread of 0.318 ns (run B) is over the 0.25 ns of the plan; the tap balance works on global-route estimates, which differ from the routed arrivals by up to 0.28 ns a tap.
