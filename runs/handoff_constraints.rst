Hand-off constraints against sign-off's port budgets
=====================================================

The hand-off SDCs (``build/handoff/sundog_ebc_MODE.sdc``) hold each port budget's reference register as resolved.
Sign-off reads ``flow/MODE.sdc`` afresh, one mode and corner a session, and resolves ``at_mean_arrival`` there.
This record compares the two on one layout.

Run
---

- Layout: ``make gds handoff`` from synthesis, flow as at the commit of this record, on main at ``ba8dd85``; then ``make own-checks-routed``.
- Sign-off: ``signoff run signoff/sundog_ebc.toml --only slack --out build/signoff/slack -j 4`` on that layout: PASS, 63 of 63 items, setup +0.392 ns, hold +0.111 ns, 352 s.
- Own check: ``make clock-report-routed``; its tables are ``runs/clocks_routed_slow.txt``, ``_typ.txt`` and ``_fast.txt``.

.. list-table:: Wall time of each stage of the run
   :header-rows: 1

   * - stage
     - time
   * - synthesis; stages 1 to 5
     - 10 s; 8 s
   * - 6 global placement, 7 scan stitch, 8 detailed placement
     - 17 s, 2 s, 21 s
   * - 9 clock tree, 10 global route, 11 detailed route
     - 130 s, 60 s, 77 s
   * - 12 ECO, 13 fill
     - 69 s, 1 s
   * - 14 final (three openroad sessions at once)
     - 181 s
   * - GDS and hand-off views; ``make own-checks-routed``
     - 23 s; 201 s

How stage 14 writes them
------------------------

- The router writes the database, DEF, netlist and the SPEF of each corner first.
- One openroad session a mode then reads the final DEF, the Liberty and final SPEF of the slow, typical and fast corners, and the mode's SDC, and writes the mode's constraints.
- The register picked is the one whose largest distance from the mean over the three corners is least.
- In openroad the SDC helper counts the lockup latches among the registers, as in sign-off's sessions. In the router it takes edge-triggered flops only.

Reference registers
-------------------

Sign-off's registers are those of its constraints as read, per mode and corner.
The difference is the arrival of the hand-off register less that of sign-off's, midway between early and late, in ps, timed in openroad on sign-off's parasitics and Liberty files of that corner.
``func`` and ``capture`` resolve alike; the ``capture`` ``clk_scan`` budgets (APB ports) take the ``func`` ``clk_apb`` register.

.. list-table::
   :header-rows: 1

   * - mode, clock
     - hand-off register
     - sign-off slow
     - sign-off typical
     - sign-off fast
   * - func, ``clk_apb``
     - ``scan_lockup_2_4/GATE_N``
     - same, 0.0
     - same, 0.0
     - same, 0.0
   * - capture, ``clk_scan``
     - ``scan_lockup_2_4/GATE_N``
     - same, 0.0
     - ``u_apb.apb_prdata[11]``, -2.1
     - same, 0.0
   * - func and capture, ``clk_link``
     - ``scan_lockup_2_5/GATE_N``
     - same, 0.0
     - ``scan_lockup_3_7``, -3.7
     - ``scan_lockup_3_7``, -3.2
   * - func and capture, ``clk_core``
     - ``gen_slice[8].u_slice.x1_data[4]``
     - ``u_engine.addend[0][21]``, +3.6
     - ``gen_slice[9].u_slice.x1_data[14]``, +2.6
     - ``u_qin.rd_gray[7]``, +1.7
   * - shift, ``clk_scan``
     - ``gen_slice[7].u_slice.thresh[16]``
     - ``u_xdet.div_tag[3]``, -7.9
     - ``u_engine.u_drain.pend[24][6]``, -3.9
     - ``u_engine.u_drain.level[2][6]``, -3.9

The registers are the same in 8 of the 21 mode, clock and corner cases.

Port paths
----------

Every port path in sign-off's run was timed again with the hand-off SDC: the paths of ``setup.rpt`` and ``hold.rpt`` of each mode and corner with a port at one end, and the ``output_setup`` and ``output_hold`` items.
Each was timed in openroad, one mode and corner a session, on sign-off's parasitics and Liberty files, with ``find_timing_paths -to`` the endpoint and the path from sign-off's startpoint.

.. list-table:: Largest difference in slack, hand-off SDC less sign-off, over the three corners
   :header-rows: 1

   * - mode
     - setup paths
     - largest
     - hold paths
     - largest
   * - func
     - 43
     - 3.9 ps
     - 21
     - 3.4 ps
   * - capture
     - 43
     - 3.9 ps
     - 22
     - 3.4 ps
   * - shift
     - 18
     - 7.8 ps
     - 3
     - 7.5 ps

The paths whose budget counts from a register that is the same as sign-off's differ by at most 0.1 ps.
Paths under ``set_max_delay -ignore_clock_latency`` (``rst_n``, ``tst_cap_*``) match to 0.1 ps.

Own check
---------

``make clock-report-routed`` measures, at each corner in a session of its own, each written reference register against the register nearest the mean of the clock's registers, as the SDC helper states the mean: flops on the rising edge, lockup latches on the falling edge.
It fails when the written register lies more than 0.005 ns farther from the mean.
On this layout every budget passes at every corner; the written register lies at most 0.0010 ns farther than the nearest (shift ``clk_scan``, slow and typical).

It was seen to fail on two bad inputs, on the layout of ``0fa85a8`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - written constraints
     - result
   * - stage 14 with the SDCs read before any parasitics (wire-free delays)
     - 6 budgets fail, up to 0.0139 ns from the mean against 0.0036 ns (``clk_link``)
   * - read in the router with the final SPEF, latches left out
     - ``clk_apb`` and capture ``clk_scan`` fail, 0.0088 ns against 0.0002 ns

Earlier ways of writing
-----------------------

.. list-table:: Largest port-path slack difference against sign-off, same method
   :header-rows: 1

   * - constraints
     - layout
     - largest
   * - read before any parasitics (stage 14 as at ``0fa85a8``)
     - ``0fa85a8``
     - 14.9 ps, ``lnk_i_valid``, capture, typical
   * - read in the router with the final SPEF of three corners
     - this run's
     - 20.5 ps, ``lnk_o_ready``, func and capture, slow: the link budgets counted from a flop 0.020 ns from the mean, sign-off from ``scan_lockup_2_5``
   * - read in openroad with the final SPEF of three corners
     - this run's
     - 7.8 ps, shift, slow

Not met, and why
----------------

- The reference registers are not all sign-off's: 13 of 21 differ. Sign-off resolves each corner alone and may pick another register at each; one hand-off SDC serves all three corners. Sign-off also extracts its own parasitics and reads the platform's cell Liberty (revision 0.1.3), where the flow reads the kit's (0.1.4). The remaining port slack differences are those above, at most 7.8 ps.
- The SDC helper's mean counts each lockup latch at its falling-edge latency, 0.19 ns before its rising edge at the slow corner (``scan_lockup_2_4``). With 5 latches among 101 registers this moves the ``clk_apb`` mean by about 0.01 ns. Stage 14 and the own check follow the helper.
- The comparison with sign-off's paths ran in a scratch script outside the repository; it reads sign-off's run folder and is not part of the flow.
- The hand-off SDCs carry the date of their writing in their header, so each run writes a new file.
