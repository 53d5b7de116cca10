# Sundog-EBC

Sundog-EBC is the event-to-sample boundary converter of the emulator interface chip. Inbound, it turns timed level-step events from the emulator link into band-limited sample frames: each edge inserts a minimum-phase step residual into per-channel accumulator rings, and a drain adds each channel's held level and sends 16 channels of 16-bit samples as a 256-bit frame every 32 core cycles. Outbound, it compares input frames with per-channel hysteresis thresholds and returns a timed event for every crossing. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, clocked at 142.9 MHz, with functional, scan shift and at-speed capture modes.

![Routed layout of release 2.2 (layout run N)](doc/routed.png)

The specification is [doc/specification.rst](doc/specification.rst); what is seen at the ports and registers is specified in [doc/interface.rst](doc/interface.rst), and the notes for the chip are [doc/integration.rst](doc/integration.rst). The review of the plan, with the weaknesses found since, is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

**Release 2.2** is commit `38ee536`: release 2.1's RTL and function, laid out again (layout run N) with three changes of the flow that take the routed layout from 54.38% to 52.86% of the core fixed at RTL freeze. Release 2.1 failed its own utilization checks; release 2.2 passes every own check of the routed design. It keeps release 2.0's outline, pins, supply straps and port budgets, and is closed at both grades on one layout.

Release 2.2 is **signed off**: `make signoff` on a clean clone of `38ee536` with an empty HOME exits 0 in 2,843 s. Every own check of the routed design passes, `signoff run --release` gives `SIGNOFF PASS` at 160 MHz and at 142.9 MHz with 30 checks each (`lock` 3 of 3, `record` 19 of 19), and the supply current density passes ([runs/release_2.2.txt](runs/release_2.2.txt)). [signoff/pending](signoff/pending) is empty. The release run built the same final DEF and netlist as run N in the work tree (SHA-256 equal), and its sign-off figures equal those of run N's `--record` runs.

What release 2.2 changes (design review row P-11; layout runs N1 to N in [runs/timing_160/layout_runs.rst](runs/timing_160/layout_runs.rst)):

- SRAM tie cells: stage 1 gives up to 8 neighbouring tied pins of one SRAM edge, within 60 um and at least 2 um apart, one tie cell, under `dont_touch` so that design repair does not split them again. 329 tie cells outside the spare islands remain of 2,023 (run M4: 14,682 um2).
- Hold repair may use the kit's delay cells `sg13g2_dlygate4sd1_1`, `sg13g2_dlygate4sd2_1` and `sg13g2_dlygate4sd3_1` (stages 9, 10 and 12); the other repairs may not. 1,274 hold cells take 13,173 um2 (run M4: 3,296 buffers, 25,106 um2).
- Clock gate copies: stage 8 fills each copy with the flops nearest to its first, at most 5 within 60 um (before: 4, split by count). 1,843 gates (run M4: 2,296, 1,530 of them with one or two flops). The flow's timer reads at most 113 ps at a gate's output at the typical corner, under sign-off's 150 ps at the clock pins. At 142.9 MHz the clock gates draw 1.162 mW and the clock tree 1.492 mW less than on run M3.
- The scan check, the census and the tracing procedures of the flow take delay cells as buffers: hold repair sized the `tst_si` port buffers of chains 4 to 7 into delay cells.

Figures of layout run N, the release run's (`make signoff` on a clean clone of `38ee536`, [runs/release_2.2.txt](runs/release_2.2.txt); the same figures from the `--record` runs, [runs/timing_160/signoff_run_N.txt](runs/timing_160/signoff_run_N.txt)):

| target | limit | run N (release 2.1, run M4) | run |
|---|---|---|---|
| setup, every mode, slow corner | at least 0 | +0.267 ns at 160 MHz, +0.995 ns at 142.9 MHz (+0.088, +0.816) | sign-off `slack` |
| hold, every mode and corner | at least 0 | +0.100 ns (+0.111) | sign-off `slack` |
| power, workload run, typical corner | 56 mW at 160 MHz (locked); 50 mW at 142.9 MHz (goal) | 49.218 mW at 160 MHz, 44.994 mW at 142.9 MHz (52.230, 47.694); clock gates 5.003 mW and clock tree 14.632 mW at 142.9 MHz, run M3 6.165 and 16.124 ([runs/timing_160/power_classes_N.txt](runs/timing_160/power_classes_N.txt)) | sign-off `power`, `goals` |
| clock insertion, slow | under 3.0 ns | 2.255 ns (2.251) | `make clock-report-routed` |
| skew of flops and SRAMs | 0.6 ns | 0.399 ns slow (0.436), every mode | `make clock-report-routed` |
| flop spread | 0.25 ns (the plan, GR-2) | 0.235 ns slow (0.281) | `make clock-report-routed`, stage 12 report |
| port registers from their mean | 0.3 ns flops, 0.5 ns SRAMs | 0.115 ns flops, 0.265 ns SRAMs (0.142, 0.273) | `make clock-report-routed` |
| SRAM clock lead | about 0.25 ns, what each read path needs | 0.178 ns (`u_acc3`) to 0.249 ns; every read path +0.267 ns or more at 6.25 ns (slow) | `make sram-lead` |
| hand-off reference registers | each written register at most 5 ps farther from the mean than the nearest | pass at both grades, three corners, one file a mode and corner; a wrong corner's files fail, as the check must show | `make clock-report-routed`, `make clock-report-wrong-corner` |
| scan chains | 8 within 10%, lockups at domain changes | 8 of 847 to 851 flops (spread 0.47%), 8 lockups; flush 16 of 16; the check fails on an inverted path | `make checks`, `make scan-flush`, `make check-scan-failing` |
| no control output unknown after reset | four-state simulation | 8 of 8 on the routed netlist | `make xcheck` |
| change C-1 | counters stop, `STOPPED` as specified | pass on the RTL and on the routed netlist with slow and fast SDF | `make c1-test` |
| capture controllers at 6.25 ns | two whole pulses a request | 2 of 2 corners | `make timed-occ` |
| capture at speed, clk_core 6.25 ns | every captured flop as predicted | 16 patterns, 51,008 bits compared a window, 3,312 masked, 0 mismatches at zero delay and with the slow and fast SDF (work tree, run N) | `make capture-test` |
| spare-cell islands | every standard cell within about 150 um | 103 islands, 2.72% of the standard-cell area; farthest standard cell 144.8 um routed, 147.8 um placed | `make checks` |
| utilization | 52% (own checks: 46% to 53% and 52 +/- 2%) | 52.86% routed (54.38%); 51.87% placed | `make utilization`, `make checks` |
| cell census | every instance in one class | 164,745 instances in 12 classes (167,986) | `make census` |

### Closed and open in release 2.2

Closed, each with its run:

- Utilization: 52.86% of the core on the routed layout; `make utilization` and the floorplan check of `make checks` pass, and [signoff/pending](signoff/pending) is empty.
- Flop spread: 0.235 ns at the slow corner against the plan's 0.25 ns (release 2.1: 0.281 ns).
- Sign-off at both grades on layout run N: `SIGNOFF PASS` with `--release` on a clean clone, 30 checks each (`record` 19 of 19 against run N's `--record` figures in `runs/signoff.csv`).
- Own checks of the routed design: `make own-checks-routed` passes every step.
- Correlation: `make correlate` on run N against the release run's sign-off at 160 MHz gives 30 of 30 endpoints within 0.001 ns (20 ps allowed; run M4: 29 of 30). Run M4's miss, the recovery check at `u_ker3.read_data[19]` `RESET_B` in shift, is not among run N's 30 worst endpoints; its path was not traced ([runs/timing_160/correlate_run_N.txt](runs/timing_160/correlate_run_N.txt)).
- DRC with the kit's extra rules on the 2.2 layout: no marker, 3,422 s (`signoff run signoff/drc_extra.toml --only drc`, run N; [runs/drc_extra.rst](runs/drc_extra.rst)).

Open, each with its reason:

- `clk_link` branches of like cells: not built. On run N the slow and the typical corner's hand-off constraint files stay within the reference check's 5 ps at all three corners (2.8 ps at most); the fast corner's file is 23.3 ps off at the slow corner (`clk_link`, func). The per-corner files stay, and the integration notes give the table ([runs/timing_160/reference_deviation_run_N.txt](runs/timing_160/reference_deviation_run_N.txt)).
- Spare area 2.72% of the standard-cell area against about 1% (103 islands); the share rises as the other cells shrink (run M4: 2.58%).
- The scripts of release 1.3's metal-only revision (`flow/13_1_revision.tcl`, `flow/revision/`, `make own-checks-revision` and the base-layer checks) stay in the tree, outside the release 2.x flow and CI; they run at commit `72d10be` (release 1.3.1).

### Release 2.1

**Release 2.1** is commit `ab7bd94`: release 2.0's block with two repairs of the inbound path, laid out again (layout run M4). It was **not signed off**: the routed layout stood at 54.38% of the core, over the utilization checks (46% to 53% and 52 +/- 2%), though `signoff run --release` gave `SIGNOFF PASS` at both grades on a clean clone ([runs/release_2.1.txt](runs/release_2.1.txt)). Release 2.2 keeps its RTL. What release 2.1 changed:

- Flush: `u_qin` is flushed whenever the block is not running, `ENABLE` 0 and the clear after it rises, so no event accepted before `ENABLE` fell reaches the next run (the specification, section 6.1). Before, the flush ran only while `ENABLE` was 0, one entry a cycle: `CTRL` written 0 and then 1 by two back-to-back APB writes left 14 of 37 queued events for the next run at LANES 2.
- Class of a head that has waited: `u_qin` stamps each entry with the drain count when its write pointer reaches the core side, and the stamp moves with it to the head register. The head keeps the class of `(n0 - d) mod 64`, and is late once its age reaches its distance at arrival plus 32 (sections 6.2 and 6.6). Before, an event 5 samples late behind an event 30 samples early wrapped into the early class and was inserted 64 samples after its time. The stamp store and its pointers are 364 registers; synthesis gives 29,353 cells (release 2.0: 27,414).
- Tests ([runs/inbound_repair.rst](runs/inbound_repair.rst)): `inbound_tb` at the ports of the block, LANES 2 and 4 (`tests/unit/run_inbound.sh`, in `make ci`), fails on release 2.0's RTL (43 and 50 errors) and passes on release 2.1's; `engine_tb` expects a flush in every cycle that the block is not running and runs early heads with up to N events behind them; `queue_tb` checks every entry's stamp; the model classes from arrival and age. Bad copies of the RTL fail each. The locked bench passes 13 of 13 runs, and `make port-traces` against release 2.0's RTL finds every locked run equal at the ports (13 of 13): no outcome of a locked run changes.
- Specifications: the APB answer cycle of errors decided by the core, the traffic bound of section 8 as a bound on every window, a core reset during an APB access, the cycle in which the drain adds a pending step, `lnk_i_ready` high outside its low cases, the time of an event's arrival, the length of the clear after reset, and the frame sent after `ENABLE` falls (commit `3e23353`).
- Flow: the scan check follows scan paths through inverters and fails an odd count, and `make check-scan-failing` sees it fail on an inverted path. Spare reach is met at placement (stage 8) and again after stage 12's repairs. The global-route overflow let through to detailed routing is 15 tracks. `make checks` and `make own-checks-routed` run every step and name the failed ones.

Release 2.1's figures (layout run M4, release run on a clean clone of `ab7bd94`): setup +0.088 ns at 160 MHz and +0.816 ns at 142.9 MHz, hold +0.111 ns, power 52.230 mW at 160 MHz and 47.694 mW at 142.9 MHz, flop spread 0.281 ns, skew 0.436 ns, spare area 2.58%, utilization 54.38% ([runs/release_2.1.txt](runs/release_2.1.txt), [runs/timing_160/layout_runs.rst](runs/timing_160/layout_runs.rst)). DRC with the kit's extra rules on run M4: no marker, 6,051 s ([runs/drc_extra.rst](runs/drc_extra.rst)). `make correlate` on run M4: 29 of 30 endpoints within 0.020 ns ([runs/timing_160/correlate_run_M4.txt](runs/timing_160/correlate_run_M4.txt)); reference deviation on run M4: 13.2 ps at most ([runs/timing_160/reference_deviation_run_M4.txt](runs/timing_160/reference_deviation_run_M4.txt)).

**Release 2.0** is commit `175ebcc`: the same block closed at 160 MHz (clk_core 6.25 ns) as well as 142.9 MHz on one layout, the drop-in outline, pins, supply straps and port budgets of release 1.3. The layout is built from the synthesized RTL (no base netlist, no revision stage), synthesized and closed at the 160 MHz grade (`SYNTH_GRADE`, `FLOW_GRADE`), and signed off with two configurations on one layout: `signoff/sundog_ebc.toml` (142.9 MHz, the project's 50 mW goal) and `signoff/sundog_ebc_160.toml` (the locked 160 MHz limits).

Release 2.0 was **signed off**: `make signoff` on a clean clone of `175ebcc` with an empty HOME exits 0 in 4,521 s: every own check of the routed design passes, `signoff run signoff/sundog_ebc.toml --release` and `signoff run signoff/sundog_ebc_160.toml --release` each give `SIGNOFF PASS` with 30 checks (`record` 19 of 19 among them; `frozen`, `rebuilt`, `levels` and `faults` not applicable) in all three modes at the slow, typical and fast corners, and the supply current density passes ([runs/release_2.0.txt](runs/release_2.0.txt)). [signoff/pending](signoff/pending) is empty. CI (`.ci/run` on a clean clone of `175ebcc` with an empty HOME) exits 0 in 1,188 s. The release run rebuilt layout run L's final DEF and netlist byte for byte; the figures below are run L's. What release 2.0 changes (section "Closed and open in release 2.0"; layout runs in [runs/timing_160/layout_runs.rst](runs/timing_160/layout_runs.rst)):

- The mode constraints take clk_core's period from one variable, `core_period` (flow/sdc/clock_core.tcl); the 160 MHz files `flow/MODE_160.sdc` set 6.25 ns, and sign-off sets it by the mode's `vars`.
- RTL changes named by the 160 MHz report `runs/timing_160/release_1.3_layout.txt`: the C-1 counters' all-ones detect from a flop loaded a cycle ahead (`rtl/ebc_regs.v`), and a registered selection in `u_xdet` that keeps every cycle of release 1.3 (`rtl/ebc_xdet.v`); release 1.3's files stay in `rtl/release_1.3` as the reference. `make port-traces`: every locked-bench run equals release 1.3's RTL on the clk_core ports cycle for cycle and on `lnk_o` word for word (13 of 13 runs).
- The flow's extraction is sign-off's extractor with the technology LEF's via resistance: `make correlate` passes, 30 of 30 endpoints within 0.001 ns, on release 1.3's layout (`runs/correlation.rst`).
- Clock power: the tree builder's leaves aim at 0.15 ns slew at the slow corner (`cts_max_slew`). Left to the libraries (83.6 ps) the builder put 372 `sg13g2_buf_16` among 1,019 tree buffers (run H); run L has 170 among 896 clock-tree buffers (census class clock). Power by class: `scripts/power_classes.py` on sign-off's `power/instances.tsv` ([runs/timing_160/power_classes.txt](runs/timing_160/power_classes.txt)).
- Clock tree: the core reset synchronizer's early clock one level above its leaf (`reset_levels_up`); stage 12's shift balance takes delay buffers off the middle of each chain; stage 12 trims the flop spread (leaf buffers of early flops one size down, builder's buffers above late flops one size up) and pulls standard cells over 140 um from an island centre toward it.
- SRAM clock lead (`make sram-lead`, six tables, func mode, both grades, three corners): each SRAM clock pin's lead on its read registers, the lead its read path needs, and the slack into the SRAM and from the read registers.
- Repairs keep logic and pin order (`repair_timing -skip_pin_swap`): on layout run J stage 10 rebuilt cones of logic with `tst_scan_en` held at 0 and put a flop's `SCD` on an inverter's output, which broke scan chain 1; the scan check of `make checks` found it, sign-off `equiv` (which compares with `tst_scan_en` at 0) does not look there.
- Hand-off views of both grades: stage 14 writes 18 constraint files (`final_MODE_CORNER.sdc` at 142.9 MHz, `final_MODE_160_CORNER.sdc` at 160 MHz), and the hand-off holds a Liberty model a grade and corner ([doc/integration.rst](doc/integration.rst)).
- `make signoff` runs the own checks, then both sign-off configurations side by side, then the current density on the 160 MHz currents.

Layout run L (flow of commit `014c6d6`, `make gds` with `FLOW_GRADE=160`) is release 2.0's layout. Figures of run L:

| target | limit | run L | run |
|---|---|---|---|
| setup, every mode, slow corner | at least 0 | +0.132 ns at 160 MHz, +0.860 ns at 142.9 MHz (`u_acc0.read_data[3]`, func) | sign-off `slack` |
| hold, every mode and corner | at least 0 | +0.080 ns | sign-off `slack` |
| power, workload run, typical corner | 56 mW at 160 MHz (locked); 50 mW at 142.9 MHz (goal) | 50.461 mW at 160 MHz; 46.111 mW at 142.9 MHz (run G: 53.103 mW) | sign-off `power`, `goals` |
| clock insertion, slow | under 3.0 ns | 2.252 ns (clk_core, func) | `make clock-report-routed` |
| skew of flops and SRAMs | 0.6 ns | 0.393 ns slow (clk_core, every mode) | `make clock-report-routed` |
| flop spread | 0.25 ns (the plan, GR-2) | 0.232 ns slow (clk_core; stage 12 trimmed it from 0.260 ns) | `make clock-report-routed`, stage 12 report |
| port registers from their mean | 0.3 ns flops, 0.5 ns SRAMs | 0.117 ns flops, 0.261 ns SRAMs (slow corner, capture and shift) | `make clock-report-routed` |
| SRAM clock lead | about 0.25 ns, what each read path needs | 0.066 ns (`u_acc0` `A_CLK`, on a leaf net) to 0.272 ns ahead of the read registers' mean; every read path +0.131 ns or more at 6.25 ns (slow) | `make sram-lead` |
| hand-off reference registers | each written register at most 5 ps farther from the mean than the nearest | pass at both grades, three corners, one file a mode and corner; the fast corner's files fail at the slow corner (9.0 ps, clk_scan in shift), as the check must show | `make clock-report-routed`, `make clock-report-wrong-corner` |
| scan chains | 8 within 10%, lockups at domain changes | 8 of 800 to 807 flops (spread 0.88%), 10 lockups; flush 16 of 16 | `make checks`, `make scan-flush` |
| no control output unknown after reset | four-state simulation | 8 of 8 on the routed netlist | `make xcheck` |
| change C-1 | counters stop, `STOPPED` as specified | 44 checks, 0 errors on the RTL and on the routed netlist with slow and fast SDF | `make c1-test` |
| capture controllers at 6.25 ns | two whole pulses a request | 2 of 2 corners; clk_link east leaf high 3.835 ns against 3.760 ns, clk_core 3.116 ns against 2.938 ns | `make timed-occ` |
| capture at speed, clk_core 6.25 ns | every captured flop as predicted | 16 patterns, 48,096 bits compared a window, 3,312 masked, 0 mismatches at zero delay and with the slow and fast SDF | `make capture-test` |
| spare-cell islands | every standard cell within about 150 um | 103 islands, 2.73% of the standard-cell area; farthest standard cell 148.5 um | `make checks` |
| utilization | 52% | 52.74% (spares included) | `make utilization` |
| cell census | every instance in one class | 166,472 instances in 12 classes | `make census` |

The figures below are release 1.3.1's, the release before 2.0; release 2.0's are in the table above.

**Release 1.3.1** is commit `72d10be`, which the release record below names. It changes the hand-off constraints only. Stage 14 writes one constraint file for each mode and corner (`sundog_ebc_MODE_CORNER.sdc`, nine files), each in a session with that corner's Liberty and SPEF alone, so that each port budget's reference register is resolved at its own corner as sign-off resolves it. The routed clock report reads each corner's files at that corner and passes at all three; given the slow corner's files at the fast corner it fails, as it must (`make clock-report-wrong-corner`). The layout is release 1.3's: the final DEF, the netlist and the abstract LEF equal release 1.3's by SHA-256, and the GDS equals it on every layer by XOR (`make check-release-layout`). Tool commands stand only in `tools/`, and the equivalence targets are `equiv`, `equiv-placed`, `equiv-revision` and `equiv-revision-base`. Every figure of release 1.3 below holds for release 1.3.1, as the layout is the same.

**Release 1.3** is commit `5b10c08`. It makes change C-1 (the specification, section 9.1) as a metal-only revision of release 1.2: `EDGE_COUNT`, `LATE_COUNT`, `XOUT_COUNT` and `XDROP_COUNT` stop at `0xFFFFFFFF`, and `STATUS[5:2]` holds `STOPPED`, one sticky bit a counter. The layout stages rebuild release 1.2's layout from release 1.2's netlist (`make synth-base`, `rtl/release_1.2`), byte for byte (`make check-base-views`); stage `13_1_revision` then connects 54 spare cells of six islands and 8 input pins of 8 existing cells by the change list `flow/revision/c1_changes.txt`, and routes the 109 touched nets only. No cell is added, removed, resized or moved, and every layer below Metal1 is release 1.2's ([flow/revision/README.rst](flow/revision/README.rst)). The figures below were taken on the layout that `make gds` built at commit `0f47f62`.

![Change C-1 in metal: the area of u_regs, the revision's 52 new nets (green) and its six islands (yellow)](doc/revision.png)

**Release 1.2** is commit `b924dcb` (spare-cell islands; function of release 1.1), **release 1.1** is commit `474908f` and **release 1.0** is commit `fb13d8a` (tagged `v1.0`); each stays buildable from its commit. Their figures are in [runs/signoff_c0a9ab9.txt](runs/signoff_c0a9ab9.txt), [runs/release_1.2.txt](runs/release_1.2.txt), [runs/release_1.1.txt](runs/release_1.1.txt) and [runs/release_v1.0.txt](runs/release_v1.0.txt).

The design is **signed off** at release 1.3.1: `make signoff` on a clean clone of `72d10be` with an empty HOME exits 0 in 4,681 s: every own check of the routed design passes and `signoff run signoff/sundog_ebc.toml --release` gives `SIGNOFF PASS` with 31 checks (`frozen` and `record` 19 of 19 among them) in all three modes at the slow, typical and fast corners ([runs/release_1.3.1.txt](runs/release_1.3.1.txt)). [signoff/pending](signoff/pending) is empty. Release 1.3 was not signed off (EXIT 2: the routed clock report's `clk_link` reference line at the fast corner, 7.9 ps over its 5 ps limit). The figures below are of the run `signoff run signoff/sundog_ebc.toml --record` on the same layout, which gives `SIGNOFF PASS` (30 checks pass, `frozen` among them; rebuilt, levels, faults and record are not applicable) in all three modes at the slow, typical and fast corners, at commit `0f47f62`, on the release 1.3 layout. The summary lines are in [runs/signoff_0f47f62.txt](runs/signoff_0f47f62.txt) and the figures in [runs/signoff.csv](runs/signoff.csv).

**RTL freeze** was at commit `a0e06fd`. Release 1.1 changed the RTL after it, each commit naming the power budget ([runs/power.rst](runs/power.rst)) as its reason. Release 1.3 changes `rtl/ebc_regs.v` for change C-1, each commit naming C-1; `rtl/release_1.2/ebc_regs.v` keeps release 1.2's file for the base layout.

Figures come from that sign-off run unless a row names another.

| target | limit | measured | run |
|---|---|---|---|
| change C-1 at the ports | counters stop at `0xFFFFFFFF`, `STOPPED` set and cleared as specified | 44 reads, 0 errors on the C-1 RTL and on the routed netlist with the slow and fast SDF; release 1.2's RTL and routed netlist fail with 47 errors | `make c1-test`, `make c1-test-wrapping` ([tests/c1/README.rst](tests/c1/README.rst)) |
| equivalence, revised netlist | the C-1 RTL, no unproven point | EQUIVALENT (exit 0) in 1,221 s; release 1.2's netlist against the C-1 RTL: not equivalent, 32 points named (`equiv-revision-base`, 1,329 s); sign-off `equiv` against the C-1 synthesis and `rtl` pass | `make equiv-revision` |
| metal-only revision | no cell added, removed, resized or moved; base layers unchanged | 0 of each (sign-off `frozen`: placement, base layers, clock tree, pins, outline); every layer below Metal1 equal to release 1.2's, Metal1 to Metal5 and Via1 to Via4 changed (`make check-base-layers`, 213 s); the stage refuses 13 bad inputs | sign-off `frozen`; [runs/base_layers.txt](runs/base_layers.txt); `make revision-stage-checks` |
| power, workload run, typical corner | at most 50 mW | 49.30 mW (release 1.2: 49.30 mW) | sign-off `power` |
| edge interval, normalized to four lanes | at most 10 core cycles | 9.13 (18.26 at LANES 2) | sign-off `bench`, run `workload` |
| head to first accumulator write | at most 11 core cycles | 7 | every bench run (`HTW_MAX`) |
| bench on the RTL and on both netlists | every run passes | 11 of 11 runs; gate simulation 22 of 22 on the synthesized and the routed netlist | sign-off `bench`, `gatesim` |
| capture controllers, routed netlist with SDF | two whole pulses a request | 2 of 2 corners; `clk_link` east leaf high phase 3.809 ns against 3.760 ns at the slow corner, as release 1.2; `make timed-occ-failing` 4 of 4 bad inputs caught ([runs/timed_occ.rst](runs/timed_occ.rst)) | `make timed-occ`, `make timed-occ-failing` |
| capture at speed, routed netlist | every captured flop as predicted | 47,000 bits compared a window, 3,344 masked (32 more than release 1.2: the four `STOPPED` flops' read registers), 0 mismatches at zero delay and with the slow and fast SDF ([runs/capture_test.rst](runs/capture_test.rst)) | `make capture-test` |
| coverage | 90% lines and branches | 99.88% and 99.69% | sign-off `coverage` |
| mutants | 85% all, 70% control | 27 of 30 (90%), 19 of 20 (95%); survivors 4, 24, 25 and 99, each killed by a unit test or shown equivalent ([tb/README.rst](tb/README.rst)) | sign-off `mutants` |
| setup, slow corner, every mode | slack at least 0 | +0.165 ns, at `u_regs.u_xout_gate` `GATE`, a path of the revision (release 1.2: +0.526 ns) | sign-off `slack`; `make revision-timing` |
| hold, every mode and corner | slack at least 0 | +0.111 ns | sign-off `slack` |
| crossings | each bounded to its own endpoints | pass; no new exception row | `make exceptions`, sign-off `exceptions` |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off `electrical` |
| clock-pin slew, typical | at most 150 ps | 131 ps | sign-off `clocks` |
| clock insertion, every domain and mode, slow | under 3.0 ns | 2.278 ns worst (`clk_link`, func), as release 1.2 | `make clock-report-routed` |
| clock skew within a domain | 0.6 ns | 0.539 ns slow, 0.310 ns typical, 0.213 ns fast (`clk_scan`, shift, flops and SRAMs); flop spread 0.324 ns slow | `make clock-report-routed` |
| hand-off reference registers | each written register at most 5 ps farther from the mean than the nearest, at its corner | pass in every mode at the slow, typical and fast corners, one file a mode and corner; release 1.3's one file a mode failed at fast (7.9 ps over); the slow files at the fast corner fail (7.9 ps, `clk_link`) | `make clock-report-routed`, `make clock-report-wrong-corner` (release 1.3.1) |
| port registers from their mean | 0.3 ns | 0.172 ns worst (`clk_scan`, shift, slow) | `make clock-report-routed`, sign-off `clocks` |
| port budgets | smp 2.8 ns, lnk 4.0 ns, apb 11 ns | met in every mode and corner | sign-off `slack`, `sdc` |
| static IR drop | 3% a rail | 0.086% (1.03 mV), fed at every TopMetal1 strap | sign-off `ir` |
| utilization | 52% | 52.16%, spares included, as release 1.2 | `make utilization` |
| spare-cell islands | about 1% of the standard-cell area; every standard cell within about 150 um of one | 81 islands, 1,806 cells, 2.32% of the standard-cell area; farthest standard cell 148.2 um; 54 cells used by change C-1 | `make check-spares` |
| routing layers | Metal1 to Metal5 | 0 router markers, 0 antenna violations on the revision's nets | stage `13_1_revision`, sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean with the kit's main rules; clean with the extra rules too (7,138 s; [runs/drc_extra.rst](runs/drc_extra.rst)) | sign-off `drc`, `lvs`; `signoff run signoff/drc_extra.toml --only drc` |
| scan chains | 8 within 10%, lockups at domain changes | 8 of 778 to 795 flops (spread 2.19%), 10 lockups; the four used spare flops on no chain, listed with their capture masks; flush 16 of 16 | `make own-checks-routed` |
| no control output unknown after reset | four-state simulation | 8 of 8 on the routed netlist | `make xcheck` |
| pins, outline and supply straps | as release 1.2 | abstract LEF byte for byte release 1.2's; other view differences in [runs/handoff_diff_1.2_1.3.txt](runs/handoff_diff_1.2_1.3.txt) | `make handoff-diff` |

The IR figure feeds the grid at all its TopMetal1 straps, as the block's supply pins stand; the chip must feed every strap for it to hold ([doc/integration.rst](doc/integration.rst)).

### Closed and open in release 2.0

Closed in this release, each with its run (rows RT and GR of [doc/design_review.rst](doc/design_review.rst)); figures of layout run L unless a line names another:

- Lock: `signoff/sundog_ebc_160.limits.toml` beside the unchanged `signoff/sundog_ebc.limits.toml`; sign-off `lock` 3 of 3.
- `make signoff` from a clean clone of `175ebcc` with an empty HOME: EXIT 0 in 4,521 s ([runs/release_2.0.txt](runs/release_2.0.txt)).
- Two configurations, one layout: `signoff/sundog_ebc.toml` and `signoff/sundog_ebc_160.toml` share `signoff/sundog_ebc_common.toml`; `make signoff` runs both. On layout run L both give SIGNOFF PASS, 29 checks each (`frozen`, `rebuilt`, `levels`, `faults` not applicable; `record` wrote the figures to `runs/signoff.csv`).
- RTL changes with the 160 MHz report that calls for each, and the port-trace comparison of every bench run against release 1.3's RTL (13 of 13 equal; `runs/timing_160/port_compare.txt`, `make port-traces`).
- Kernel read (GR-1): no stage between pop and first write; each SRAM clock pin leads its read registers (`make sram-lead`), and every read path meets at 6.25 ns.
- Clock (GR-2): flop spread 0.232 ns, skew 0.393 ns, insertion 2.252 ns at the slow corner in every mode at both grades; the SRAM lead table with the cost to paths into the SRAMs and from the read registers (`make sram-lead`).
- Power (GR-4): 50.461 mW at 160 MHz against the locked 56 mW, 46.111 mW at 142.9 MHz against the 50 mW goal (run G: 53.103 mW). The clock tree draws 15.279 mW at 142.9 MHz (run G: 22.325 mW): the builder's slew aim. Power by class before and after: [runs/timing_160/power_classes.txt](runs/timing_160/power_classes.txt).
- C-1 is synthesized RTL (RT-5): the `STOPPED` flops are ordinary chain flops; the scan check passes with no spare flop used; the capture test masks 3,312 bits a window (release 1.3: 3,344 with the `STOPPED` flops' read registers).
- Hand-off views of both grades: constraints one file a mode, corner and grade, Liberty models a grade and corner.
- Own checks of the routed design: `make own-checks-routed` passes (859 s).
- Correlation (RT-4): `make correlate` against run L's sign-off at 160 MHz, 30 of 30 endpoints within 0.001 ns (20 ps allowed).

Open, each with its reason:

- `clk_link` branches of like cells: not built. On run L the slow corner's files pass the reference check at all three corners, the fast corner's fail at the slow corner (9.0 ps on clk_scan in shift); on run I the fast corner's failed there too (14.1 ps on clk_core). The per-corner files stay (RT-2, GR-5).
- DRC with the extra rules on a 2.0 layout: not run to the end; the run on layout L (`signoff/drc_extra.toml`, one core) was stopped unfinished after three hours, before the landing. Release 1.3's layout met them (runs/drc_extra.rst).
- Spare area 2.73% of the standard-cell area against about 1% (103 islands).

### Closed and open in release 1.3.1

Closed in this release (RT-1 to RT-3, GR-3 and GR-5 in [doc/design_review.rst](doc/design_review.rst)):

- Hand-off constraints one file a mode and corner; the reference check reads each corner's files and fails on the wrong corner's.
- The integration notes give one analysis view a mode and corner with its file, and the deviation when a file is used at another corner: at most 10.9 ps (`clk_link` at the slow corner with the typical or fast file; [runs/reference_deviation_1.3.1.txt](runs/reference_deviation_1.3.1.txt)).
- Layout unchanged: DEF, netlist and LEF by SHA-256 against release 1.3's clean-clone files ([runs/release_1.3_layout.sha256](runs/release_1.3_layout.sha256)), GDS by an XOR of every layer; the XOR fails on release 1.2's GDS.
- Tool names stand only in `tools/`; `make tool-names` in `make ci` fails on any other file that names one.
- A failing own check stands as a project row in `signoff/pending` and README says the block is not signed off.

Open: the release 2.0 rows (RT-4, RT-5, GR-1, GR-2, GR-4) and the gaps below.

### Closed and open in release 1.3

Closed in this release, each with its run (SR-2 to SR-5 and RV-5 in [doc/design_review.rst](doc/design_review.rst)):

- Change C-1 in the specification (section 9.1), the interface specification, the model and the RTL; `regs_tb` covers each counter alone, in pairs, and writes in the cycle of an event.
- The C-1 check in `tests/c1` on the RTL and on the revised routed netlist with the slow and fast SDF; it fails on release 1.2's RTL and routed netlist.
- The revision stage (`flow/13_1_revision.tcl`): the change list on release 1.2's filled layout, only the touched nets routed, no placement, sizing, repair or diode step; it fails on any changed instance.
- Base layers: the XOR of every layer below Metal1 against release 1.2's GDS finds nothing, and fails on a moved, removed or swapped cell ([runs/base_layers_checks.txt](runs/base_layers_checks.txt)).
- Used spare flops: listed with their capture masks; the scan check fails on a used spare flop that is neither chained nor listed.
- The revised netlist is proved against the C-1 RTL.
- RV-5 on release 1.3's layout: the extra DRC rules find no marker ([runs/drc_extra.rst](runs/drc_extra.rst)), the density rules fail as on release 1.2 (no fill; [runs/density.rst](runs/density.rst)), `make timed-occ-failing` 4 of 4.

Open, each with its reason, in the list below and in [tb/README.rst](tb/README.rst).

### Known gaps

Release 1.3's gaps, with release 2.0's state (layout run L) where it differs.

- Release 1.3: setup margin fell from +0.526 ns (release 1.2) to +0.165 ns at the slow corner: the all-ones detect of each counter takes its incrementer's carry chain, and the counters' gate enables now wait for it. The flow's timer reads +0.093 ns on the same path (`make revision-timing`).
- Release 1.3: the `STOPPED` flops are on no scan chain; a capture pattern gives them no state, so the capture test masks `u_regs.ack_rdata[2]` to `[5]`. Release 2.0: they are chain flops and nothing is masked for them.
- Spare area is 2.32% of the standard-cell area in release 1.3 and 2.73% in release 2.0 (103 islands), against the plan's about 1%: the mix holds one cell of each named family (two of the most used) with its ties, about 190 um2 an island, and 81 islands reach every standard cell within 150 um.
- Release 1.3: power stands 0.70 mW under the 50 mW target (release 2.0: 46.111 mW at 142.9 MHz, 50.461 mW at 160 MHz against 56 mW); the only gate with a scan enable has drive strength 1, so the register groups need 2,081 gates of at most 4 flops ([runs/clock_gating.rst](runs/clock_gating.rst)).
- Release 1.3's own SPEF files come from the router's extraction with 2 ohm vias (release 2.0's from sign-off's extractor: `make correlate` 30 of 30 within 0.001 ns): on them the flow's timer differs from sign-off by more than 20 ps on 20 of the 30 worst setup endpoints (56 to 75 ps less slack on the revision's gate enables, slow corner). The flow now extracts with OpenRCX at the technology LEF's via resistance in stages 11, 12 and 14. Stage 14's extraction of the release 1.3 layout, run again alone, gives sign-off's SPEF but for its date, and `make correlate` on it passes (30 of 30 within 0.001 ns). No layout has been built with the change yet ([runs/correlation.rst](runs/correlation.rst)).
- Release 1.3: flop spread reaches 0.324 ns at the slow corner against the plan's 0.3 ns share of the 0.6 ns skew (release 1.2's tree). Release 2.0: 0.232 ns, after stage 12's trim of leaf buffer sizes.
- Sign-off's extraction can read a net as cut where four or more segment ends of one layer meet at a via, depending on the order of the net's DEF paths. Stage 12 finds such nets and routes them again, and `make check-route-junctions` holds the final DEF to the same check ([runs/rv3_extraction.rst](runs/rv3_extraction.rst)).
- Four mutants survive the sign-off draw (4, 24, 25 and 99). Unit tests in `tests/unit` kill each; none can change a port of the block ([tb/README.rst](tb/README.rst)).
- `tools/net_signatures.py` chose the change list's nets by simulation on random words; it proves nothing. The equivalence proof of the revised netlist does.
- The capture test predicts with the same netlist at zero delay, so it finds timing, shift and chain faults, not logic faults against the RTL; functional inputs are held at 0 and outputs are not observed, and the APB domain captures nothing.
- The `clk_link` tree's west branches (lockup latches on `buf_2` leaf buffers, `u_qin`) and east branches (`u_qout`) scale differently with the corner, so each corner names its own reference register; one file a mode would need branches of like cells ([runs/reference_registers_1.2.rst](runs/reference_registers_1.2.rst)).
- The timing models drop the exceptions that end on named pins, so the chip must bound `rst_n` and `tst_cap_*` itself ([doc/integration.rst](doc/integration.rst)).
- The block enforces neither the capture-window rule nor the `tst_mode` rule; both are test-program rules.
- Every counter and `HTW_MAX` is written 3 cycles before to 3 after the cycle in which it counts; the `THRESH` and counter trials place their write by the calibrated clock phase ([tb/README.rst](tb/README.rst)).
- Resets are tried at the minimum length of the interface specification, section 6.2, only.
- The bench takes its frame origin from the first frame, so a frame one cycle early fails but one up to three cycles late passes.
- The sign-off `rtl` check settles 76 of 21,679 compare points by 20,000 random cycles, not a full proof (lane interpolation registers).
- `make equiv-placed` (in CI) proves the placed base netlist against release 1.2's RTL with `tst_scan_en` held at 0, `tst_so` not compared, and stage 8's clock gate copies merged into their gates. Sign-off `equiv` and `rtl` read the routed netlist with the copies.
- The current-density limits are the process specification's for 105 C; `make current-density` runs on the release sign-off's currents.
- The block has no Activ, poly or metal fill; fill is left to the chip, which keeps its base-layer fill from release 1.2 for release 1.3 ([runs/density.rst](runs/density.rst)).
- The `clk_core` feeder and trunk take 1.192 ns at the slow corner, over the plan's 0.8 ns; the insertion as a whole is under the 3.0 ns limit.

### Outline fixed at RTL freeze

The routed layout of the first full pass (commit `3e313de`) held 815,497 um2 of standard cells and 775,554 um2 of macros: 1,591,050 um2. At 52% the core is 3,059,712 um2. 229 rows of 3.78 um and 7,360 sites of 0.48 um give a core of 3532.80 x 865.62 um (3,058,062 um2, within 0.1%), and with the core margins a die of 3552.96 x 888.30 um. Release 2.2's layout (run N) holds 841,080 um2 of standard cells, 52.86% of the core (`make utilization`).

## Size and LANES

`LANES` sets the number of step-insertion lanes, 2 to 4. It was set from the first synthesis to come nearest the planned 31,000 placed cells.

| LANES | synthesized cells | placed components |
|---|---|---|
| 4 | 36,297 | 45,541 |
| 2 | 33,815 | 43,083 |

Both lie above the plan, and two lanes come nearest, so `LANES` is 2. Release 1.1's RTL synthesizes to 26,550 cells (sign-off `size`; release 1.0: 34,018), as the hold multiplexers of the gated registers go. The release 1.1 layout holds 43,561 instances without fill (`make census` on the layout of `f0df0c5`; release 1.0: 50,342): 25,388 synthesized cells, 2,025 tie cells, 953 scan-enable buffers, 10 lockup latches, 2,966 clock-tree cells (2,020 of them clock gates), 3,457 hold buffers, 8,752 repair and port buffers and 10 SRAMs. At two lanes an edge takes 16 tap groups, so the sustained interval is `16 x 32 / 28 = 18.3` core cycles, 9.15 when normalized to four lanes.

## Running

Tools: the `signoff` command (sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the tool-name check (`make tool-names`: no file outside `tools/` names a tool), the model's tests, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis with its equivalence proof, the C-1 check on the RTL and on release 1.2's RTL (which must fail it), the flow through detailed placement, the equivalence proof of the placed netlist (`make equiv-placed`), the own floorplan, scan and spare-cell checks, the crossing-exception report on the placed database (`make exceptions-placed`), and `signoff run --early` on the synthesized netlist and on the placed DEF. The last CI run is named under "Release record" below.

| target | what |
|---|---|
| `make synth`, `make equiv`, `make equiv-placed` | synthesis, and the proofs of the synthesized and the placed netlist against the RTL |
| `make place`, `make timing`, `make checks`, `make picture` | floorplan to detailed placement, timing per mode, own floorplan, scan and spare-cell checks, picture |
| `make check-spares`, `make handoff-spares`, `make spares-picture`, `make revision-picture` | the spare-cell islands on the routed database: own check, hand-off list of the spare cells, pictures `doc/spares.png` and `doc/revision.png` (the revision's nets and islands) |
| `make cts`, `make clock-report`, `make clock-report-routed` | clock trees, own insertion and skew report per domain, mode and corner, on placement estimates or on the routed SPEF, with the reference registers of each corner's hand-off constraints |
| `make clock-report-wrong-corner`, `make reference-deviation` | the reference check on the slow corner's files at the fast corner, which must fail; the deviation of every written reference register when a file is used at another corner |
| `make check-release-layout RELEASE_GDS=GDS` | release 1.3.1's layout against release 1.3's: DEF, netlist and LEF by SHA-256, GDS by an XOR of every layer |
| `make tool-names` | no file outside `tools/` names a tool |
| `make gds`, `make handoff` | routing, post-route ECO (slew, load, setup and hold on extracted wires), fill, final database, SPEF, GDS; GDS, LEF, Liberty, netlist, SPEF and SDC views, scan chains and spare cells |
| `make scan-flush`, `make xcheck`, `make utilization` | own checks: chain flush, four-state reset check, utilization |
| `make exceptions`, `make closure-report` | every crossing exception's endpoints by row of the crossing table; the worst paths of each mode by class |
| `make sdf`, `make timed-occ`, `make timed-occ-failing` | SDF of the routed block; the clock controllers on the routed netlist with delays, and the inputs that must fail it |
| `make capture-test` | patterns shifted in, captured at speed in each domain and shifted out, on the routed netlist |
| `make census`, `make check-lef-pins`, `make check-lef-release`, `make check-route-junctions`, `make handoff-list`, `make current-density` | hand-off checks: cell census, LEF pins against the DEF and against release 1.0's pin table, wire junctions that sign-off's extraction can read as cut, view list with SHA-256, supply current density |
| `make handoff-diff HANDOFF_OLD=DIR` | what differs between two folders of hand-off views |
| `make synth-base`, `make base-views`, `make check-base-views` | the base netlist of the layout stages (release 1.2's RTL); release 1.2's final DEF, netlist and GDS written from stage 13_fill, and their SHA-256 against release 1.2's |
| `make equiv-revision`, `make equiv-revision-base`, `make revision-stage-checks`, `make revision-timing` | the revised routed netlist against the C-1 RTL; release 1.2's netlist against it (must not pass); the revision stage's bad inputs; slack at the revision's ends ([flow/revision/README.rst](flow/revision/README.rst)) |
| `make c1-test`, `make c1-test-wrapping` | change C-1 at the ports, on the RTL and on the routed netlist with SDF; on release 1.2's RTL, which must fail |
| `make check-base-layers [BASE_GDS=GDS]` | base-layer XOR of `build/pnr/final.gds` against a reference GDS (default `build/base/final.gds`): fails when a layer below Metal1 differs, lists the changed layers of Metal1 and above; report `build/reports/base_layers.txt` (see "Base-layer check" below) |
| `make power-duty`, `make power-budget` | enable duty of the register groups on the workload run; power by group and unit from a sign-off run's data |
| `make correlate [CORRELATE_SPEF=FILE]` | the flow's timer against sign-off on the 10 worst setup endpoints of each mode, on stage 14's slow SPEF or the given file |
| `make correlate-stage14-spef` | stage 14's slow extraction as the flow runs it, on the existing `final.odb`, into `build/pnr/correlate_stage14_slow.spef` (no routing) |
| `signoff run signoff/sundog_ebc.toml` | the whole sign-off, after `make gds` |
| `signoff run signoff/drc_extra.toml --only drc` | the kit's DRC with its extra rules (over 1.5 hours) |
| `make port-traces`, `make port-traces-failing` | every locked-bench run on release 1.3's RTL (`rtl/release_1.3` over `rtl/`) and on `rtl/`: clk_core ports cycle for cycle, `lnk_o` words in order ([tests/traces/README.rst](tests/traces/README.rst)); the bad copies that must fail it |
| `signoff run signoff/sundog_ebc_160.toml` | the whole sign-off at 160 MHz on the same layout (release 2.0) |
| `make signoff` | the release (release 2.2 from `38ee536`; release 2.1 from `ab7bd94`; release 2.0 from `175ebcc`; release 1.3.1 from `72d10be`): synthesis, every stage to GDS with the ECO stage, the hand-off views of both grades, the own checks on the routed design (`make own-checks-routed`), `signoff run --release` of both configurations side by side into `build/signoff/release` (142.9 MHz) and `build/signoff/release_160` (160 MHz), and the supply current density on the 160 MHz run |

### Base-layer check

Release 1.3 is a metal-only revision of release 1.2: every layer below Metal1 stays as it is. `scripts/check_base_layers.py REFERENCE.gds CANDIDATE.gds --top sundog_ebc --report OUT.txt` (KLayout's Python, `$PYTHON_EXE`) flattens both files below the top cell and XORs each layer/datatype pair, tile by tile on 4 threads. The layers of Metal1 and above are Metal1 to Metal5, TopMetal1, TopMetal2 and their vias (GDS layers 8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, every datatype); they are only listed when they differ (layer, XOR area, text changes). Every other pair in either file is compared; in release 1.2 these are Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0, DigiBnd 16/0, SRAM 25/0, NWell 31/0, TEXT 63/0 (labels, compared by string and place), Recog.diode 99/31 and prBoundary 189/4. Exit 1 on a differing base layer, on a base layer in one file only, or on changed labels on one; exit 2 on an unreadable file, a missing top cell, different database units or no base-layer shape at all. `make check-base-layers` runs it on `build/pnr/final.gds`, with `BASE_GDS` for the reference (default release 1.2's GDS of `make base-views`); `make own-checks-routed` runs it.

`tests/base_layers/run_checks.sh REFERENCE.gds [SCRATCH]` makes bad candidates from the reference with KLayout (a standard cell moved by one 0.48 um site, a filler cell removed, a NAND2 swapped for a NOR2 of the same width, a base layer that the reference lacks, a renamed top cell, unreadable and empty files) and one good one (a Metal2 shape added), and reports a MISS where the check answers wrongly. On release 1.2's GDS it gives 13 of 13 in 1,444 s; one XOR of that GDS against itself takes about 215 s on 4 threads ([runs/base_layers_checks.txt](runs/base_layers_checks.txt)).

### Release record

Release 2.2 is commit `38ee536`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 0 in 2,843 s: every own check of the routed design passes (utilization 52.86%); `SIGNOFF PASS` at 160 MHz and at 142.9 MHz, 30 checks each (`lock` 3 of 3, `record` 19 of 19); supply current density pass | [runs/release_2.2.txt](runs/release_2.2.txt) |
| `make correlate` after it, against the 160 MHz sign-off | 30 of 30 endpoints within 0.001 ns | [runs/timing_160/correlate_run_N.txt](runs/timing_160/correlate_run_N.txt) |
| `.ci/run` (`make ci`) | EXIT 0 in 926 s | [runs/release_2.2.txt](runs/release_2.2.txt) |

The clean clone built the same `final.def` and `final.v` as run N in the work tree (SHA-256 equal). The commits after `38ee536` add run records and README lines; no stage, constraint, script of a check or RTL changes.

Release 2.1 is commit `ab7bd94`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 2 in 2,471 s: every own check of the routed design passes but `checks` and `utilization` (utilization 54.38%); `SIGNOFF PASS` at 160 MHz and at 142.9 MHz, 30 checks each (`lock` 3 of 3, `record` 19 of 19); supply current density pass | [runs/release_2.1.txt](runs/release_2.1.txt) |
| `.ci/run` (`make ci`) | EXIT 0 in 756 s | [runs/release_2.1.txt](runs/release_2.1.txt) |

The clean clone built the same `final.def` and `final.v` as run M4 in the work tree (SHA-256 equal). The commits after `ab7bd94` add run records, the routed picture of run M4, README lines, the integration notes' deviation table of run M4 and the pending row's figures (run M4's 54.38% for run M3's 54.29%); no stage, constraint, script of a check or RTL changes.

Release 1.3.1 is commit `72d10be`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 0 in 4,681 s: every own check of the routed design passes (the routed clock report at slow, typical and fast with each corner's constraints; the check fails on the slow files at the fast corner, as it must); `SIGNOFF PASS` with 31 checks (`frozen` and `record` 19 of 19 among them); supply current density pass | [runs/release_1.3.1.txt](runs/release_1.3.1.txt) |
| `make check-release-layout` against release 1.3's clean-clone GDS | final DEF, netlist and LEF equal to release 1.3's by SHA-256; GDS equal on every layer by XOR (188 s) | [runs/release_1.3.1_layout.txt](runs/release_1.3.1_layout.txt) |
| `make reference-deviation`, `make handoff-diff` against release 1.3's views | largest deviation 10.9 ps; the nine constraint files differ from release 1.3's three in reference pins only; every other view equal but the GDS's date records | [runs/reference_deviation_1.3.1.txt](runs/reference_deviation_1.3.1.txt), [runs/handoff_diff_1.3_1.3.1.txt](runs/handoff_diff_1.3_1.3.1.txt) |
| `.ci/run` (`make ci`) | EXIT 0 in 1,055 s | [runs/README.rst](runs/README.rst) |

The commits after `72d10be` add run records and README lines only until the release 2.0 work begins.

Release 1.3 is commit `5b10c08`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 2 in 5,217 s: every own check of the routed design passes but the routed clock report's `clk_link` reference line at the fast corner (fixed in release 1.3.1); the revision's checks pass (base views equal to release 1.2's, base-layer XOR, 13 bad inputs refused, C-1 test on RTL and netlist at both corners, `equiv-revision` EQUIVALENT); `SIGNOFF PASS` with 31 checks (`frozen` and `record` 19 of 19 among them); supply current density pass | [runs/release_1.3.txt](runs/release_1.3.txt) |
| `.ci/run` (`make ci`) | EXIT 0 in 1,192 s | [runs/README.rst](runs/README.rst) |

The clean clone built the same `final.def` and `final.v` as the layout of `0f47f62` (compared byte for byte), and a base `final.def` equal to release 1.2's. The commits after `5b10c08` add the picture rule `make revision-picture`, the pictures and run records; no stage, constraint, script of a check or RTL changes.

Release 1.2 is commit `b924dcb`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 2 in 3,619 s: every own check of the routed design passes but the routed clock report's `clk_link` reference line at the fast corner (fixed in release 1.3.1); `SIGNOFF PASS` with 30 checks (`record` 19 of 19 among them); supply current density pass | [runs/release_1.2.txt](runs/release_1.2.txt) |
| `.ci/run` (`make ci`) on `124a798` (same flow, stages and checks as `b924dcb`) | EXIT 0 in 1,254 s | [runs/README.rst](runs/README.rst) |

The clean clone built the same `final.def` and `final.v` as the layout of `c0a9ab9` (compared byte for byte). The commits after `b924dcb` change documents and run records only.

Release 1.1 is commit `474908f`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 0 in 3,555 s: own checks of the routed design pass, `SIGNOFF PASS` with 30 checks (`record` 19 of 19 among them), supply current density pass | [runs/release_1.1.txt](runs/release_1.1.txt) |
| `.ci/run` (`make ci`) | EXIT 0 in 1,188 s | [runs/README.rst](runs/README.rst) |

The clean clone built the same `final.def` and `final.v` as the layout of `f0df0c5` (SHA-256 equal). An earlier candidate, `836c2df`, passed `make signoff` on a clean clone (EXIT 0 in 2,964 s, `SIGNOFF PASS` with 30 checks, record 19 of 19; [runs/release_1.1_836c2df.txt](runs/release_1.1_836c2df.txt)) but failed CI twice: `make equiv-placed` gave no answer with the gate copies in the netlist, and the early sign-off on the synthesized netlist found two capture bounds on `tst_so` that matched no path. `tools/merge_gate_copies.py` and the guard in `flow/capture.sdc` (commits `ebf67d1`, `474908f`) fixed them; neither changes the layout.

Release 1.0 is commit `fb13d8a`, tagged `v1.0`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 0 in 2,132 s: own checks of the routed design pass, `SIGNOFF PASS` with 30 checks (`record` 19 of 19 among them), supply current density pass | [runs/release_v1.0.txt](runs/release_v1.0.txt) |
| `.ci/run` (`make ci`) | EXIT 0 in 750 s | [runs/README.rst](runs/README.rst) |

The clean clone built the same `final.def` and `final.v` as the layout of `b3ce13f` (SHA-256 equal); its GDS has the same size and differs in 2,776 bytes, all in the date fields of its library and structure records. `make capture-test` on that layout passes with 0 mismatches ([runs/capture_test.rst](runs/capture_test.rst)), and the extra DRC rules find no marker in it ([runs/drc_extra.rst](runs/drc_extra.rst)).

## Repository

| folder | content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | bit-exact reference model in Python, with its tests |
| `tb/` | top-level testbench and its vector generator |
| `tests/` | unit benches, own checks, and the bench's generated vectors in `tests/cases/vectors` |
| `flow/` | constraints by mode and the layout stages, one script a stage |
| `tools/` | synthesis script and tool settings |
| `scripts/` | own checks and the pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records |
| `doc/` | specification, interface specification, integration notes, review table and pictures |
