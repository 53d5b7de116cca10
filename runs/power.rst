Clock-gating power budget of release 1.0
=========================================

This budget decides which ``clk_core`` register groups the next release gates with ``sg13g2_slgcp_1``, to reach at most 50 mW at the typical corner on the workload run. It is computed from the sign-off data of the release 1.0 layout, before any new layout.

Inputs and runs
---------------

- Layout: the release 1.0 layout (release commit ``fb13d8a``; budget made at ``2f4a348``, same RTL). Sign-off ``power`` check: 71.04 mW, typical corner, func mode, workload activity.
- ``instances.tsv`` (per-instance power of the ``power`` check), ``activity.tcl`` (sign-off activity per pin, workload run, ``clk_core`` 2.858e8 toggles/s) and ``final.v`` (routed netlist), SHA-256 ``85fb9872``, ``a7071d1e`` and ``cec15653``.
- Enable duty: ``make power-duty`` (``tests/power/run_duty.sh``): the RTL with the bench ``tb/tb_sundog_ebc.sv`` in Verilator 5.046, run ``workload`` only, seed 1, BENCH PASS; counters of ``tests/power/duty.sv`` bound into ``sundog_ebc``. 59,793 core cycles counted (``core_rst_n`` high, ``tst_mode`` 0).
- Budget: ``make power-budget POWER_INSTANCES=... POWER_ACTIVITY=... POWER_NETLIST=...`` (``scripts/power_budget.py``, groups in ``tests/power/groups.txt``), with the kit's typical Liberty (1.20 V, 25 C) for the gate.
- The Makefile includes the targets from ``flow/power.mk``.

Method
------

- Clock-tree cells are found by tracing the netlist from the ports ``clk_core``, ``clk_link``, ``clk_apb`` and ``clk_scan`` through the clock inputs of buffers, inverters, delay cells, clock gates (``CLK`` to ``GCLK``) and clock multiplexers (``A0``/``A1`` to ``X``). A leaf cell drives at least one flop or latch clock pin. Each flop's domain is the functional clock that reaches its clock pin.
- Sign-off groups from this classification: flops and latches are sequential, traced cells are clock tree, the ten macros are SRAM; the rest is combinational. Leakage is kept apart. The sums equal the sign-off figures.
- Clock-following flop power: the median internal power of the ``sg13g2_sdfrbpq_1`` flops whose ``Q`` never toggles in ``activity.tcl`` (865 flops, most of them ``THRESH`` bits). ``sg13g2_sdfrbpq_2`` has no such flop and takes its lowest flop internal power. A flop is charged at most its own internal power.
- Leaf share: the internal and switching power of the leaf cell that drives a flop's clock pin, divided by the clock pins on its output net.
- Gate cost: ceil(flops / 8) gates per group instance. Per gate: ``CLK`` internal energy every core cycle, ``GCLK`` internal energy at the group's duty, and cell leakage, at 142.9 MHz. Assumed: 0.15 ns slew at ``CLK``; ``GCLK`` load of 8 clock pins at 4.5 fF a pin, the mean of the ``clk_core`` leaf nets (from their switching power, 0.5 C V^2 per toggle). Result: 2.09 uW closed, 4.20 uW always open.
- Saving if gated = (1 - duty) x (clock-following flop power + leaf share) - gate cost, summed over the group's instances. The hold multiplexers that go are not counted.
- Decision: a ``clk_core`` group is gated when its duty is at most 0.5 and its saving is positive. Kind ``existing``: the enable is in the RTL today. Kind ``valid``: the register loads every cycle today; the enable given is the condition under which its value is used.

Power by sign-off group
-----------------------

In mW, typical corner, workload run.

=============== ==========
group           power (mW)
=============== ==========
sequential          35.499
clock tree          19.604
SRAM macros         13.117
combinational        2.810
leakage             0.0120
total               71.043
=============== ==========

Tracing finds 1,671 clock-tree cells; 1,324 are leaf cells, 11.468 mW. Clock-following power per flop cell (median internal power, flops with a still Q): sg13g2_dfrbpq_1 7.079 uW (10 flops), sg13g2_sdfrbpq_1 6.147 uW (865 flops). Cells without a flop with a still Q take their lowest flop internal power: sg13g2_dllrq_1 1.425 uW, sg13g2_sdfrbpq_2 5.050 uW. Gate sg13g2_slgcp_1: 2.088 uW closed, 4.196 uW open (slew 0.15 ns, load 0.0357 pF = 8 x 0.0045 pF).

Power by unit
-------------

Internal, switching and leakage power in mW by the first one or two levels of the instance name. Synthesized logic and repair buffers carry flat names and fall under "top level".

====================================== ====== ==========
unit                                   flops  power (mW)
====================================== ====== ==========
clock tree                                  0     19.605
u_acc*                                    520     13.038
gen_slice[*].u_slice                     2320     12.093
u_engine.u_drain                         1092      6.224
u_ker*                                    128      3.881
u_xdet                                    618      3.874
top level                                  43      3.026
u_engine                                  277      1.841
u_qin                                     256      1.661
u_qout                                    256      1.583
u_regs                                    261      1.510
u_engine.u_sched                          257      1.371
u_engine.gen_lane[*]                      102      0.692
u_apb                                      92      0.191
u_link_rx                                  36      0.163
u_link_tx                                  33      0.151
u_occ_core                                  7      0.056
u_occ_link                                  7      0.049
u_rst_core                                  2      0.012
u_rst_link                                  2      0.011
u_core_rst_sync                             2      0.004
u_rst_apb                                   2      0.004
====================================== ====== ==========

Register groups
---------------

Every group is in the ``clk_core`` domain (traced). Flops are counted in the routed netlist; constant bits removed by synthesis are absent (``div_den`` of slot 11, the upper ``div_quotient`` bits, ``drain_sum[23:17]``).

======================= =========================== ===========================================================================================
group                   unit                        enable
======================= =========================== ===========================================================================================
chslice.thresh          gen_slice[*].u_slice        thresh_wr_en & (thresh_chan == CHANNEL)
chslice.x1_data         gen_slice[*].u_slice        smp_valid
chslice.x0              gen_slice[*].u_slice        frame
chslice.num             gen_slice[*].u_slice        frame & (rise | fall)
chslice.staging         gen_slice[*].u_slice        frame_bus_valid & (frame_bus_group == GROUP)
chslice.smp_o_data      gen_slice[*].u_slice        frame_load
drain.pend              u_engine.u_drain            ~running | (pend_valid & pend_index == p) | (drain & entry p in drain_group, sample_low[0])
drain.level             u_engine.u_drain            (drain & c[3:2] == drain_group) | (~drain & lvl_wr_en & lvl_wr_chan == c)
drain.out_rounded       u_engine.u_drain            sum_strobe
drain.frame_bus_samples u_engine.u_drain            out_strobe
drain.line              u_engine.u_drain            drain, delayed by the stage number
xdet.div_rem            u_xdet                      slot 0: xdet_enable & (slice_pending != 0); slot s: div_valid[s-1]
xdet.div_den            u_xdet                      slot 0: xdet_enable & (slice_pending != 0); slot s: div_valid[s-1]
xdet.div_quotient       u_xdet                      slot 0: xdet_enable & (slice_pending != 0); slot s: div_valid[s-1]
xdet.div_tag            u_xdet                      slot 0: xdet_enable & (slice_pending != 0); slot s: div_valid[s-1]
xdet.event_data         u_xdet                      xdet_enable & div_valid[11]
xdet.in_index           u_xdet                      ~xdet_enable | frame_valid
engine.addend           u_engine                    u_acc<b>.read_valid & ~u_acc<b>.read_drain
engine.op_addr          u_engine                    op_valid_next[b] & running
engine.stage1           u_engine                    issue_valid
engine.stage2           u_engine                    stage1_valid & running
sched.slot              u_engine.u_sched            pop_taken & (slot_next == i)
sched.slot_group        u_engine.u_sched            (issue_valid & issue_slot == i) | (pop_taken & slot_next == i)
sched.pend_q            u_engine.u_sched            pop
sched.head_stamp        u_engine.u_sched            running & ~pop & head_valid & head_taken & ~head_seen
lane.interp             u_engine.gen_lane[*].u_lane stage2_valid of u_engine
lane.result             u_engine.gen_lane[*].u_lane stage2_valid of u_engine, one cycle later
regs.edge_count         u_regs                      (write_ok & sel_edge) | evt_edge
regs.late_count         u_regs                      (write_ok & sel_late) | evt_late
regs.xout_count         u_regs                      (write_ok & sel_xout) | evt_xout
regs.xdrop_count        u_regs                      (write_ok & sel_xdrop) | evt_xdrop
regs.htw_max            u_regs                      (write_ok & sel_htw) | (evt_htw_valid & evt_htw > htw_max)
regs.op_wdata           u_regs                      (state == IDLE) & req_sync
regs.op_addr            u_regs                      (state == IDLE) & req_sync
regs.thresh_wr_data     u_regs                      write_ok & sel_thresh
regs.ack_rdata          u_regs                      EXEC without a wait | READ_WAIT & read_wait_last | ANSWER & ~req_sync
top.thresh_rd_data      .                           u_regs: exec & sel_thresh & ~op_write
qin.buffer_data         u_qin                       gen_entry[e].load_capture | pop
qin.capture_data        u_qin                       read_issued
kernel.read_data        u_ker*                      ram_en, one cycle earlier
accbank.read_data       u_acc*                      read_valid
accbank.write1_data     u_acc*                      add_valid
accbank.write2_data     u_acc*                      write1_valid
accbank.drain_sum       u_acc*                      add_valid & add_drain
accbank.read_addr       u_acc*                      op_valid
accbank.add_addr        u_acc*                      read_valid
accbank.write1_addr     u_acc*                      add_valid
accbank.clear_addr      u_acc*                      clear_start | clear_active
======================= =========================== ===========================================================================================

Power in mW: today (flops' own power), clock (its clock-following part), leaf (leaf share), saving (net of the gates).

======================== ======== ===== ====== ======== ======== ======== ======== ===== =========
group                    kind     flops   duty    today    clock     leaf   saving gates decision 
======================== ======== ===== ====== ======== ======== ======== ======== ===== =========
chslice.thresh           existing   512 0.0000    2.765    2.764    0.916    3.546    64 gate     
chslice.x1_data          valid      256 0.0166    1.280    1.276    0.446    1.626    32 gate     
chslice.x0               existing   352 0.0166    1.759    1.755    0.612    2.227    48 gate     
chslice.num              existing   624 0.0013    3.376    3.373    1.121    4.321    80 gate     
chslice.staging          existing   256 0.0167    1.278    1.277    0.438    1.618    32 gate     
chslice.smp_o_data       existing   256 0.0167    1.279    1.277    0.432    1.613    32 gate     
drain.pend               existing   608 0.4741    3.707    3.698    1.095    2.225    96 gate     
drain.level              existing   320 0.0167    1.599    1.596    0.591    2.049    48 gate     
drain.out_rounded        valid       68 0.0669    0.380    0.372    0.116    0.435     9 gate     
drain.frame_bus_samples  valid       64 0.0669    0.359    0.348    0.107    0.407     8 gate     
drain.line               valid       24 0.0669    0.127    0.126    0.045    0.146     6 gate     
xdet.div_rem             valid      192 0.0200    1.200    1.180    0.382    1.480    24 gate     
xdet.div_den             valid      176 0.0200    1.104    1.082    0.344    1.351    22 gate     
xdet.div_quotient        valid       66 0.0200    0.424    0.406    0.124    0.489    14 gate     
xdet.div_tag             valid      132 0.0200    0.825    0.811    0.255    0.994    24 gate     
xdet.event_data          valid       32 0.0200    0.204    0.197    0.061    0.244     4 gate     
xdet.in_index            existing     6 0.4772    0.030    0.030    0.012    0.019     1 gate     
engine.addend            valid       96 0.1888    0.721    0.590    0.181    0.596    12 gate     
engine.op_addr           valid       32 0.2557    0.243    0.197    0.061    0.181     4 gate     
engine.stage1            valid       39 0.3776    0.212    0.208    0.070    0.158     5 gate     
engine.stage2            valid       39 0.3776    0.217    0.208    0.069    0.158     5 gate     
sched.slot               existing   160 0.0059    0.815    0.814    0.289    1.055    20 gate     
sched.slot_group         existing    16 0.1003    0.098    0.096    0.032    0.106     4 gate     
sched.pend_q             valid       17 0.0237    0.096    0.095    0.032    0.117     3 gate     
sched.head_stamp         existing     8 0.0168    0.043    0.041    0.014    0.052     1 gate     
lane.interp              valid       58 0.3776    0.370    0.341    0.115    0.261     8 gate     
lane.result              valid       44 0.3776    0.322    0.270    0.076    0.198     6 gate     
regs.edge_count          existing    32 0.0237    0.186    0.186    0.056    0.227     4 gate     
regs.late_count          existing    32 0.0001    0.196    0.196    0.054    0.242     4 gate     
regs.xout_count          existing    32 0.0200    0.186    0.186    0.052    0.224     4 gate     
regs.xdrop_count         existing    32 0.0000    0.197    0.196    0.055    0.243     4 gate     
regs.htw_max             existing     8 0.0001    0.044    0.044    0.015    0.056     1 gate     
regs.op_wdata            existing    32 0.0194    0.176    0.175    0.060    0.222     4 gate     
regs.op_addr             existing    18 0.0194    0.092    0.092    0.032    0.115     3 gate     
regs.thresh_wr_data      valid       32 0.0003    0.177    0.176    0.060    0.227     4 gate     
regs.ack_rdata           existing    32 0.0389    0.196    0.196    0.057    0.234     4 gate     
top.thresh_rd_data       valid       32 0.0000    0.172    0.170    0.067    0.229     4 gate     
qin.buffer_data          existing   128 0.0294    0.722    0.712    0.225    0.875    16 gate     
qin.capture_data         valid       32 0.0237    0.165    0.164    0.057    0.207     4 gate     
kernel.read_data         valid      128 0.1931    0.831    0.772    0.228    0.767    16 gate     
accbank.read_data        valid       96 0.2556    0.625    0.588    0.186    0.544    12 gate     
accbank.write1_data      valid       96 0.2556    0.707    0.590    0.182    0.543    12 gate     
accbank.write2_data      valid       96 0.2556    0.690    0.590    0.182    0.543    12 gate     
accbank.drain_sum        existing    68 0.0669    0.388    0.376    0.123    0.440    12 gate     
accbank.read_addr        valid       32 0.2556    0.231    0.197    0.064    0.184     4 gate     
accbank.add_addr         valid       32 0.2556    0.227    0.197    0.058    0.179     4 gate     
accbank.write1_addr      valid       32 0.2556    0.220    0.197    0.058    0.179     4 gate     
accbank.clear_addr       existing    32 0.0086    0.205    0.197    0.060    0.246     4 gate     
======================== ======== ===== ====== ======== ======== ======== ======== ===== =========

Budget
------

============================================== ===== ====== ==========
gated                                          gates flops  after (mW)
============================================== ===== ====== ==========
existing enables                                 486   3564     49.089
existing + u_xdet divider (valid-qualified)      570   4130     44.776
existing + every valid-qualified group           748   5507     36.646
============================================== ===== ====== ==========

Saving: existing enables 21.953 mW, u_xdet divider 4.313 mW, all valid-qualified 12.443 mW.

- Gating the existing enables alone gives 49.09 mW, 0.91 mW under the 50 mW target. The margin is smaller than the uncertainty of the estimate (see the assumptions above).
- The valid-qualified enables of the ``u_xdet`` divider (``div_rem``, ``div_den``, ``div_quotient``, ``div_tag``, duty 0.020) add 4.31 mW and give 44.78 mW, 5.22 mW under the target. The groups to gate are the existing-enable groups and the divider.
- Every valid-qualified group together gives 36.65 mW.
- ``drain.pend`` (duty 0.474) and ``xdet.in_index`` (duty 0.477, 6 flops, 0.019 mW) lie just under the high-duty limit. ``drain.pend`` is high in every cycle in which ``running`` is low.

Left ungated
------------

No listed group fails the rules. Flops in no listed group, by reason (power in mW):

=============================== ===== ==========
reason                          flops power (mW)
=============================== ===== ==========
Gray pointer                       27      0.137
clock controller                   14      0.105
control or counter, not listed    292      1.763
domain clk_apb                     90      0.186
domain clk_link                   287      1.417
lockup latch                       10      0.033
reset synchronizer                  8      0.032
synchronizer                       78      0.364
=============================== ===== ==========


"Control or counter, not listed" holds the ``clk_core`` valid flags, state, frame and stamp counters, ``u_qout`` write pointer, ``op_lane``, ``rotate_lane``, ``drained_next`` and similar; they were not assessed.

Checks of the script
--------------------

``scripts/power_budget.py`` exits 1 with a message on each bad input tried:

- ``activity.tcl`` cut after 100,000 lines: "the closing foreach loop is missing or altered (truncated file?)".
- duty file without the ``drain.pend`` lines: "group drain.pend: no line in the duty file".
- groups file with a group ``bogus.group`` of register ``nothing``: "no flop found in the netlist".
- a missing groups file: "missing file".

Not done
--------

- No layout with gates and no sign-off run of it.
- The hold multiplexers that gating removes are not estimated.
- The clock tree above the leaves is taken as unchanged. The gates replace leaf cells at 8 flops a gate; the tree today has 1,324 leaf cells, so the leaf count and the tree above it change.
- ``sg13g2_slgcp_1`` is marked ``dont_use`` in the kit's Liberty; synthesis and layout must allow it.
- The valid-qualified enables change what the registers hold in idle cycles; each needs the bench and an equivalence argument on its outputs.

After gating: the release 1.1 layout
------------------------------------

The same script on the sign-off data of the release 1.1 layout (built at ``f0df0c5``; whole sign-off run with ``--record``): ``make power-budget POWER_OUT=build/power_r11n POWER_INSTANCES=build/signoff/final/power/instances.tsv POWER_ACTIVITY=build/signoff/final/activity/activity.tcl POWER_NETLIST=build/pnr/final.v``. Typical corner, workload run, mW. The clock tree group holds the 2,020 clock gates (sg13g2_slgcp_1, 214 in the RTL and their copies of at most 4 flops within 60 um), 5.4 mW of it.

=============== =========== ===========
group           release 1.0 release 1.1
=============== =========== ===========
sequential           35.499       9.296
clock tree           19.604      24.876
SRAM macros          13.117      13.067
combinational         2.810       2.429
leakage               0.012       0.012
total                71.043      49.680
=============== =========== ===========

====================== =========== ===========
unit                   release 1.0 release 1.1
====================== =========== ===========
clock tree                  19.605      24.877
u_acc*                      13.038      11.053
gen_slice[*].u_slice        12.093       0.587
u_engine.u_drain             6.224       0.571
u_ker*                       3.881       3.378
u_xdet                       3.874       0.245
top level                    3.026       2.643
u_engine                     1.841       1.606
u_qin                        1.661       1.667
u_qout                       1.583       1.585
u_regs                       1.510       0.106
u_engine.u_sched             1.371       0.365
u_engine.gen_lane[*]         0.692       0.353
others                       0.641       0.645
====================== =========== ===========

The budget above expected 21.95 mW from the existing enables and 4.31 mW more from the divider, with one gate a group instance at 8 flops a gate. The layout saves 21.36 mW: the flops' own power fell by 26.2 mW, more than the budget's clock-following share, and the clock tree rose by 5.3 mW. The gate copies are the reason: at 8 flops within 150 um (948 gates) the tree drew 18.2 mW and the whole block 42.97 mW, but the gate, of drive strength 1, then broke sign-off's 150 ps clock slew at the typical corner; 4 flops within 60 um need 2,020 gates, whose clock pins the tree also drives. The result stands 0.32 mW under the 50 mW target.

Release 1.2 layout
------------------

Sign-off ``power`` on the release 1.2 layout (``make gds`` at ``c0a9ab9``; whole sign-off run with ``--record``, ``runs/signoff_c0a9ab9.txt``): 49.30 mW, typical corner, workload run, against release 1.1's 49.68 mW. By instance class, from each run's ``power/instances.tsv`` (mW; clock buffers are the cells named ``clkbuf*`` and ``clk_*``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (``f0df0c5``)
     - release 1.2 (``c0a9ab9``)
   * - SRAMs
     - 13.07
     - 13.07
   * - clock buffers
     - 19.21
     - 18.69
   * - register groups' clock gates
     - 5.46 (2,020 gates)
     - 5.62 (2,081 gates)
   * - flops and latches
     - 9.30
     - 9.30
   * - other cells
     - 2.64
     - 2.57
   * - spare islands
     - none
     - 0.05: 21 closed island gates 45.2 uW (2.15 uW each; the budget's estimate was 2.09 uW), 1,785 other spare cells 0.2 uW of leakage
   * - **total**
     - 49.68
     - 49.30

The first layout with islands (``7d0a1ee``) drew 52.80 mW: ``improve_placement`` in stage 8 had carried register groups' gates away from their flops toward their enable logic, and the tree builder then took 425 ``sg13g2_buf_16`` and 413 ``sg13g2_buf_8`` against 345 and 318 in release 1.1, and 5 flop clock pins broke the 150 ps slew limit. Stage 8 now holds the gates fixed while ``improve_placement`` runs (``700169a``); the tree builder of the release 1.2 layout took 271 ``sg13g2_buf_16`` and 359 ``sg13g2_buf_8`` (stage 9 database), and the clock buffers draw 0.52 mW less than in release 1.1.
