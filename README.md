# Sundog-EBC

Sundog-EBC is the event-to-sample boundary converter of the emulator interface chip. Inbound, it turns timed level-step events from the emulator link into band-limited sample frames: each edge inserts a minimum-phase step residual into per-channel accumulator rings, and a drain adds each channel's held level and sends 16 channels of 16-bit samples as a 256-bit frame every 32 core cycles. Outbound, it compares input frames with per-channel hysteresis thresholds and returns a timed event for every crossing. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, clocked at 142.9 MHz, with functional, scan shift and at-speed capture modes.

![Routed layout](doc/routed.png)

The specification is [doc/specification.rst](doc/specification.rst); what is seen at the ports and registers is specified in [doc/interface.rst](doc/interface.rst), and the notes for the chip are [doc/integration.rst](doc/integration.rst). The review of the plan, with the weaknesses found since, is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

**Release 1.1** is the commit that the release record below names. It recovers power by clock gating and is a drop-in replacement for release 1.0: the same outline (3552.96 x 888.30 um), signal pins, supply pins and straps, port budgets, modes and test-program rules (`make check-lef-release`: 0 differences from release 1.0's pins). The figures below were taken on the layout that `make gds` built at commit `f0df0c5`; the later commits up to the release change documents, run records, own-check scripts and the equivalence job's netlist copy only, not the flow, constraints or RTL.

**Release 1.0** is commit `fb13d8a` (also tagged `v1.0`) and stays buildable from that commit. Its figures are in [runs/release_v1.0.txt](runs/release_v1.0.txt) and [runs/signoff_c3c6981.txt](runs/signoff_c3c6981.txt).

The design is **signed off**: `signoff run signoff/sundog_ebc.toml --record` gives `SIGNOFF PASS` (29 checks pass; frozen, rebuilt, levels, faults and record are not applicable) in all three modes at the slow, typical and fast corners, at commit `f0df0c5`, on the layout built there. The summary lines are in [runs/signoff_f0df0c5.txt](runs/signoff_f0df0c5.txt) and the figures in [runs/signoff.csv](runs/signoff.csv). The own checks pass on the same layout (`make own-checks-routed`). [signoff/pending](signoff/pending) is empty.

**RTL freeze** was at commit `a0e06fd`. Release 1.1 changed the RTL after it, each commit naming the power budget ([runs/power.rst](runs/power.rst)) as its reason: register groups of the core domain load on gated clocks, one `ebc_clkgate_scan` (`sg13g2_slgcp_1`) a group, and some pipeline registers load only when their value is used (the specification, section 11.3). Synthesis infers no gate in this design, because every register's clock passes a controller's selector multiplexer ([runs/clock_gating.rst](runs/clock_gating.rst)).

Figures come from that sign-off run unless a row names another.

| target | limit | measured | run |
|---|---|---|---|
| power, workload run, typical corner | at most 50 mW | 49.68 mW (release 1.0: 71.04 mW) | sign-off `power`; by group and unit in [runs/power.rst](runs/power.rst) |
| edge interval, normalized to four lanes | at most 10 core cycles | 9.13 (18.26 at LANES 2) | sign-off `bench`, run `workload` |
| head to first accumulator write | at most 11 core cycles | 7 | every bench run (`HTW_MAX`) |
| bench on the RTL and on both netlists | every run passes | 11 of 11 runs; gate simulation 22 of 22, each from three random starts and all ones | sign-off `bench`, `gatesim` |
| resets at the minimum length (80 ns), alone and together, in each cycle of each transfer between clocks, from a random start | every check passes | 57 resets a run, seeds 1 to 3 pass | `tests/run_bench.sh`, run `minreset` |
| capture controllers, RTL | exactly two functional-period pulses a request, no short pulse | 40 requests, each two whole pulses; the two controllers' windows never overlap (seen to fire on requests raised together) | `tests/unit/run_periph.sh` (`occ_tb`), bench runs `corestop`, `capoverlap` |
| capture controllers, routed netlist with SDF | as above | 17 requests a controller and corner, 2 pulses each at the controller output and at the west and east leaves; smallest phase 3.487 ns against 3.289 ns (`clk_core`), 3.800 ns against 3.760 ns (`clk_link`, east leaf 3.804 ns; release 1.0: 3.776 ns) | `make timed-occ`, slow and fast ([runs/timed_occ.rst](runs/timed_occ.rst)) |
| scan shift in the bench | no SRAM enabled, contents kept | 1,800 `clk_scan` cycles; every SRAM kept | bench run `shift` |
| capture at speed, routed netlist | every captured flop as predicted | 8 patterns a window, `clk_core` and `clk_link`: 47,032 bits compared a window, 3,312 masked, 0 mismatches at zero delay and with the slow and fast SDF, clock gates in the netlist | `make capture-test` ([runs/capture_test.rst](runs/capture_test.rst)) |
| coverage | 90% lines and branches | 99.88% and 99.69% | sign-off `coverage` |
| mutants | 85% all, 70% control | 27 of 30 (90%), 19 of 20 (95%); each survivor killed by a unit test or shown equivalent ([tb/README.rst](tb/README.rst)) | sign-off `mutants`; `make test-unit` |
| setup, slow corner, every mode | slack at least 0 | +0.203 ns (release 1.0: +0.392 ns; the crossing detector's slot 0 loads from the slices' pending flags without a hold multiplexer, and the gate enables from `smp_i_valid` see the clock at the gate) | sign-off `slack`; [runs/closure_slow.txt](runs/closure_slow.txt) |
| hold, every mode and corner | slack at least 0 | +0.095 ns | sign-off `slack` |
| clock-gate enables, every mode and corner | timed against the gate's own clock pin, no exception | 2,020 gates; worst +0.349 ns (flow's timer) and +0.322 ns (sign-off), `smp_i_valid` into `gen_slice[15]`'s input gates | `make closure-report`, `make correlate` |
| crossings | each bounded to its own endpoints, Gray pointers within the launching period | 6.998 ns on every crossing; 0 paths between clocks without an exception; no new row for the gates | `make exceptions` ([runs/exceptions.txt](runs/exceptions.txt)) |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off `electrical` |
| clock-pin slew, typical | at most 150 ps | 116 ps | sign-off `clocks` |
| clock insertion, every domain and mode, slow | under 3.0 ns | 2.336 ns worst (`clk_core`) | `make clock-report-routed` ([runs/clocks_routed_slow.txt](runs/clocks_routed_slow.txt)) |
| clock skew within a domain, every corner | 0.6 ns | 0.569 ns `clk_core` and `clk_scan` (flops and SRAMs), slow; 0.356 ns typical, 0.243 ns fast | `make clock-report-routed`, three corners in `runs/` |
| `clk_core` stages, slow, func (the plan's budget) | port and controller 1.0 ns, feeder and trunk 0.8 ns, leaves 0.8 ns | 0.406 ns, 1.197 ns, 0.733 ns | `make clock-report-routed` |
| port registers from their mean, every corner | 0.3 ns | 0.243 ns worst (`clk_scan`, shift, slow) | `make clock-report-routed`, sign-off `clocks` |
| port budgets | smp 2.8 ns, lnk 4.0 ns, apb 11 ns | met in every mode and corner | sign-off `slack`, `sdc` |
| static IR drop | 3% a rail | 0.098% (1.18 mV), fed at every TopMetal1 strap | sign-off `ir` |
| utilization | 52% | 51.63% routed (release 1.0: 51.86%) | `make utilization` |
| aspect ratio | 4:1 | 4.00 (3552.96 x 888.30 um) | `make utilization` |
| routing layers | Metal1 to Metal5 | Metal1 to Metal5; 0 router markers | stages 11 and 12, sign-off `routing` |
| DRC, LVS | clean | clean with the kit's main rules | sign-off `drc`, `lvs` |
| scan chains | 8 within 10%, lockups at domain changes | 8 of 785 to 789 flops (spread 0.5%), 10 lockups traced to their clock selectors on `final.odb`, through the clock gates; flush 16 of 16 on the routed netlist | `make own-checks-routed` |
| no control output unknown after reset | four-state simulation | 8 of 8 on the routed netlist | `make xcheck XCHECK_NETLIST=build/pnr/final.v` |
| pins, outline and supply straps | as release 1.0 | 0 differences in 691 pins and 789 rectangles | `make check-lef-release` |

The IR figure feeds the grid at all its TopMetal1 straps, as the block's supply pins stand; the chip must feed every strap for it to hold, and the chip's drop adds to it ([doc/integration.rst](doc/integration.rst)).

### Closed and open in release 1.1

Closed in this release, each with its run (the review of release 1.0 and of the power-recovery plan, RR-1 to RR-4 and PR-1 to PR-4 in [doc/design_review.rst](doc/design_review.rst)):

- Power 49.68 mW against 71.04 mW, on the same run, corner and check. The budget of release 1.0 chose the groups before any layout ([runs/power.rst](runs/power.rst)); the `clk_link` and `clk_apb` domains, synchronizers, Gray pointers, the controllers and the lockups are not gated.
- Each gate copy drives at most 4 flops within 60 um, and the tree builder balances the gated branches against the ungated flops; the routed clock report passes at every corner. Gates are counted as tree cells in the clock report and the census.
- The gates' `SCE` pins hang on the scan-enable tree with the flops' own, so every flop shifts; chains, flush, capture test and timed controllers pass on the new layout.
- Floorplan bands and signal pins are release 1.0's; `make check-lef-release` holds the hand-off LEF to release 1.0's pin table. What else differs in the hand-off views is listed in [runs/handoff_diff_1.0_1.1.txt](runs/handoff_diff_1.0_1.1.txt) and the integration notes.
- The flow's timer reads the platform's standard-cell Liberty, as sign-off does; that was most of release 1.0's gap between the two ([runs/correlation.rst](runs/correlation.rst)).
- README names each release by its commit.

Open, each with its reason, in the list below and in [tb/README.rst](tb/README.rst).

### Known gaps

- Power stands 0.32 mW under the 50 mW target. The clock tree rose from 19.6 to 24.9 mW: the only gate with a scan enable has drive strength 1, and holding the clock slew under 150 ps takes 2,020 gates of at most 4 flops. At 8 flops within 150 um the block drew 42.97 mW but broke the clock-slew limit ([runs/clock_gating.rst](runs/clock_gating.rst)).
- Setup margin fell from +0.392 ns to +0.203 ns (row above).
- The flow's timer and sign-off differ by more than 20 ps on 18 of the 30 worst setup endpoints of the release 1.1 layout: func reads 5 to 30 ps better than sign-off on nine of ten and 70 ps worse on one; shift is within 7 ps. On release 1.0's layout the remainder after the Liberty change was traced to the flow's own extraction; it was not measured again here (`make correlate` fails, [runs/correlation.rst](runs/correlation.rst)).
- At the clock-tree stage, on placement wire estimates, `make clock-report` fails in shift at the fast corner by a hair (port registers 0.300 ns from their mean against 0.3 ns) and passes elsewhere (insertion 2.991 ns at the slow corner). The routed report passes at every corner ([runs/clocks_cts_fast.txt](runs/clocks_cts_fast.txt)).
- Flop spread alone reaches 0.456 ns at the slow corner against the plan's 0.3 ns share of the 0.6 ns skew; the skew over flops and SRAMs (0.569 ns) meets the limit.
- Sign-off's extraction can read a net as cut where four or more segment ends of one layer meet at a via, depending on the order of the net's DEF paths: `_06528_` on the layout of `02b890d`, which the router, sign-off's `routing` and `lvs` checks and the flow's extraction see whole. Stage 12 finds such nets with `scripts/check_route_junctions.py` and routes them again, and `make check-route-junctions` holds the final DEF to the same check ([runs/rv3_extraction.rst](runs/rv3_extraction.rst)). The check flags every such junction, also those that sign-off would read whole.
- Four mutants survive the sign-off draw (4, 24, 25, 99). Unit tests in `tests/unit` kill each; 4, 24 and 25 cannot change a port of the block ([tb/README.rst](tb/README.rst)). The locked bench does not reach 99.
- No spare cells: a functional fix after tape-out needs new base layers (RR-2).
- The kit's extra DRC rules, the density rules and `make timed-occ-failing` were not run on the release 1.1 layout; release 1.0's runs stand ([runs/drc_extra.rst](runs/drc_extra.rst), [runs/density.rst](runs/density.rst)).
- The capture test predicts with the same netlist at zero delay, so it finds timing, shift and chain faults, not logic faults against the RTL; functional inputs are held at 0 and outputs are not observed, and the APB domain captures nothing.
- The hand-off constraints are one file a mode for three corners; sign-off resolves each corner on its own ([runs/handoff_constraints.rst](runs/handoff_constraints.rst), release 1.0).
- The timing models drop the exceptions that end on named pins, so the chip must bound `rst_n` and `tst_cap_*` itself ([doc/integration.rst](doc/integration.rst)).
- The block enforces neither the capture-window rule nor the `tst_mode` rule; both are test-program rules.
- Every counter and `HTW_MAX` is written 3 cycles before to 3 after the cycle in which it counts; the `THRESH` and counter trials place their write by the calibrated clock phase ([tb/README.rst](tb/README.rst)).
- Resets are tried at the minimum length of the interface specification, section 6.2, only.
- The bench takes its frame origin from the first frame, so a frame one cycle early fails but one up to three cycles late passes.
- The sign-off `rtl` check settles 76 of 21,667 compare points by 20,000 random cycles, not a full proof (lane interpolation registers).
- `make eqcheck-placed` (in CI) proves the placed netlist with `tst_scan_en` held at 0, `tst_so` not compared, and stage 8's clock gate copies merged into their gates after a check that each copy takes its gate's inputs; on the netlist as it stands eqcheck pairs none of the 1,910 registers behind copies and gives no answer in 1,800 s. Sign-off `equiv` and `rtl` read the routed netlist with the copies.
- The current-density limits are the process specification's for 105 C; `make current-density` runs on the release sign-off's currents.
- The block has no Activ, poly or metal fill; fill is left to the chip ([runs/density.rst](runs/density.rst)).
- The `clk_core` feeder and trunk take 1.197 ns at the slow corner, over the plan's 0.8 ns; the insertion as a whole (2.336 ns) is under the 3.0 ns limit.

### Outline fixed at RTL freeze

The routed layout of the first full pass (commit `3e313de`) held 815,497 um2 of standard cells and 775,554 um2 of macros: 1,591,050 um2. At 52% the core is 3,059,712 um2. 229 rows of 3.78 um and 7,360 sites of 0.48 um give a core of 3532.80 x 865.62 um (3,058,062 um2, within 0.1%), and with the core margins a die of 3552.96 x 888.30 um. The release layout holds 810,471 um2 of standard cells, 51.86% of the core (`make utilization`).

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

It runs the model's tests, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis with its equivalence proof, the flow through detailed placement, the equivalence proof of the placed netlist (`make eqcheck-placed`), the own floorplan, scan and spare-cell checks, the crossing-exception report on the placed database (`make exceptions-placed`), and `signoff run --early` on the synthesized netlist and on the placed DEF. The last CI run is named under "Release record" below.

| target | what |
|---|---|
| `make synth`, `make eqcheck`, `make eqcheck-placed` | synthesis, and the proofs of the synthesized and the placed netlist against the RTL |
| `make place`, `make timing`, `make checks`, `make picture` | floorplan to detailed placement, timing per mode, own floorplan, scan and spare-cell checks, picture |
| `make check-spares`, `make handoff-spares`, `make spares-picture` | the spare-cell islands on the routed database: own check, hand-off list of the spare cells, picture `doc/spares.png` |
| `make cts`, `make clock-report`, `make clock-report-routed` | clock trees, own insertion and skew report per domain, mode and corner, on placement estimates or on the routed SPEF |
| `make gds`, `make handoff` | routing, post-route ECO (slew, load, setup and hold on extracted wires), fill, final database, SPEF, GDS; GDS, LEF, Liberty, netlist, SPEF and SDC views, scan chains and spare cells |
| `make scan-flush`, `make xcheck`, `make utilization` | own checks: chain flush, four-state reset check, utilization |
| `make exceptions`, `make closure-report` | every crossing exception's endpoints by row of the crossing table; the worst paths of each mode by class |
| `make sdf`, `make timed-occ`, `make timed-occ-failing` | SDF of the routed block; the clock controllers on the routed netlist with delays, and the inputs that must fail it |
| `make capture-test` | patterns shifted in, captured at speed in each domain and shifted out, on the routed netlist |
| `make census`, `make check-lef-pins`, `make check-lef-release`, `make check-route-junctions`, `make handoff-list`, `make current-density` | hand-off checks: cell census, LEF pins against the DEF and against release 1.0's pin table, wire junctions that sign-off's extraction can read as cut, view list with SHA-256, supply current density |
| `make handoff-diff HANDOFF_OLD=DIR` | what differs between two folders of hand-off views |
| `make power-duty`, `make power-budget` | enable duty of the register groups on the workload run; power by group and unit from a sign-off run's data |
| `make correlate` | the flow's timer against sign-off on the 10 worst setup endpoints of each mode |
| `signoff run signoff/sundog_ebc.toml` | the whole sign-off, after `make gds` |
| `signoff run signoff/drc_extra.toml --only drc` | the kit's DRC with its extra rules (over 1.5 hours) |
| `make signoff` | the release: every stage to GDS with the ECO stage, the hand-off views, the own checks on the routed design (`make own-checks-routed`), `signoff run --release` into `build/signoff/release`, and the supply current density on that run |

### Release record

Release 1.1 is commit `474908f`. On a fresh clone of it with an empty HOME:

| run | result | record |
|---|---|---|
| `make signoff` | EXIT 0 in 3,555 s: own checks of the routed design pass, `SIGNOFF PASS` with 30 checks (`record` 19 of 19 among them), supply current density pass | [runs/release_1.1.txt](runs/release_1.1.txt) |
| `.ci/run` (`make ci`) | EXIT 0 in 1,188 s | [runs/README.rst](runs/README.rst) |

The clean clone built the same `final.def` and `final.v` as the layout of `f0df0c5` (SHA-256 equal). An earlier candidate, `836c2df`, passed `make signoff` on a clean clone (EXIT 0 in 2,964 s, `SIGNOFF PASS` with 30 checks, record 19 of 19; [runs/release_1.1_836c2df.txt](runs/release_1.1_836c2df.txt)) but failed CI twice: `make eqcheck-placed` gave no answer with the gate copies in the netlist, and the early sign-off on the synthesized netlist found two capture bounds on `tst_so` that matched no path. `tools/merge_gate_copies.py` and the guard in `flow/capture.sdc` (commits `ebf67d1`, `474908f`) fixed them; neither changes the layout.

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
