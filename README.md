# Sundog-EBC

Sundog-EBC is the event-to-sample boundary converter of the emulator interface chip. Inbound, it turns timed level-step events from the emulator link into band-limited sample frames: each edge inserts a minimum-phase step residual into per-channel accumulator rings, and a drain adds each channel's held level and sends 16 channels of 16-bit samples as a 256-bit frame every 32 core cycles. Outbound, it compares input frames with per-channel hysteresis thresholds and returns a timed event for every crossing. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, clocked at 142.9 MHz, with functional, scan shift and at-speed capture modes.

![Routed layout](doc/routed.png)

The specification is [doc/specification.rst](doc/specification.rst); what is seen at the ports and registers is specified in [doc/interface.rst](doc/interface.rst), and the notes for the chip are [doc/integration.rst](doc/integration.rst). The review of the plan, with the weaknesses found since, is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

**Release 1.0** is commit `fb13d8a`, tagged `v1.0`. The figures below were taken on the layout that `make gds` built at commit `b3ce13f`; the release commit builds the same DEF and netlist (its only later flow change, to `flow/capture.sdc`, makes the early sign-off run read the synthesized netlist, and leaves the layout as it was).

The design is **signed off**: `signoff run signoff/sundog_ebc.toml --record` gives `SIGNOFF PASS` (29 checks pass; frozen, rebuilt, levels, faults and record are not applicable) in all three modes at the slow, typical and fast corners, at commit `c3c6981`, on the layout built at `b3ce13f`. The summary lines are in [runs/signoff_c3c6981.txt](runs/signoff_c3c6981.txt) and the figures in [runs/signoff.csv](runs/signoff.csv). The own checks pass on the same layout (`make own-checks-routed`, which reads `final.odb`). [signoff/pending](signoff/pending) is empty.

**RTL freeze** is at commit `a0e06fd`, and the RTL has not changed since. The outline was fixed at the same time: 229 rows and 7,360 sites, a die of 3552.96 x 888.30 um (below); the locked limits hold it as a goal (`die_area_um2`).

Figures come from that sign-off run unless a row names another.

| target | limit | measured | run |
|---|---|---|---|
| edge interval, normalized to four lanes | at most 10 core cycles | 9.13 (18.26 at LANES 2) | sign-off `bench`, run `workload` |
| head to first accumulator write | at most 11 core cycles | 7 | every bench run (`HTW_MAX`) |
| bench on the RTL and on both netlists | every run passes | 11 of 11 runs; gate simulation 22 of 22, each from three random starts and all ones | sign-off `bench`, `gatesim` |
| resets at the minimum length (80 ns), alone and together, in each cycle of each transfer between clocks, from a random start | every check passes | 57 resets a run, seeds 1 to 3 pass | `tests/run_bench.sh`, run `minreset` |
| capture controllers, RTL | exactly two functional-period pulses a request, no short pulse | 40 requests, each two whole pulses; the two controllers' windows never overlap (seen to fire on requests raised together) | `tests/unit/run_periph.sh` (`occ_tb`), bench runs `corestop`, `capoverlap` |
| capture controllers, routed netlist with SDF | as above | 17 requests a controller and corner, 2 pulses each at the controller output and at the west and east leaves; smallest phase 3.481 ns against 3.289 ns (`clk_core`), 3.776 ns against 3.760 ns (`clk_link`) | `make timed-occ`, slow and fast ([runs/timed_occ.rst](runs/timed_occ.rst)) |
| scan shift in the bench | no SRAM enabled, contents kept | 1,800 `clk_scan` cycles; every SRAM kept; chains measured 775 to 797 on the routed netlist | bench run `shift` |
| capture at speed, routed netlist | every captured flop as predicted | 8 patterns a window, `clk_core` and `clk_link`: 47,000 bits compared a window, 3,312 masked, 0 mismatches at zero delay and with the slow and fast SDF (reference layout of `dffec02` and release layout) | `make capture-test` ([runs/capture_test.rst](runs/capture_test.rst)) |
| coverage | 90% lines and branches | 99.87% and 99.65% | sign-off `coverage` |
| mutants | 85% all, 70% control | 29 of 30 (96.7%), 19 of 20 (95%); survivors and their reasons in [tb/README.rst](tb/README.rst) | sign-off `mutants` |
| setup, slow corner, every mode | slack at least 0 | +0.392 ns | sign-off `slack` |
| hold, every mode and corner | slack at least 0 | +0.111 ns | sign-off `slack` |
| crossings | each bounded to its own endpoints, Gray pointers within the launching period | 6.998 ns on every crossing; 0 paths between clocks without an exception; Gray pointers +6.07 ns | `make exceptions` ([runs/exceptions.rst](runs/exceptions.rst)), `make closure-report` |
| `tst_scan_en` timed | slack at least 0 | shift: setup +23.25 ns, hold +0.180 ns (SRAM enables); capture: +22.52 ns at the 40 ns bound | `make closure-report` ([runs/closure_slow.txt](runs/closure_slow.txt), [runs/closure_fast.txt](runs/closure_fast.txt)) |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off `electrical` |
| clock insertion, every domain and mode, slow | under 3.0 ns | 2.303 ns worst (`clk_link`, func and capture); `clk_core` 2.155 ns | `make clock-report-routed` ([runs/clocks_routed_slow.txt](runs/clocks_routed_slow.txt)) |
| clock skew within a domain, every corner | 0.6 ns | 0.333 ns `clk_core` (flops and SRAMs), 0.468 ns `clk_scan` in shift, slow; 0.266 ns typical, 0.178 ns fast | `make clock-report-routed`, three corners in `runs/` |
| `clk_core` stages, slow, func (the plan's budget) | port and controller 1.0 ns, feeder and trunk 0.8 ns, leaves 0.8 ns | 0.395 ns, 1.204 ns, 0.556 ns | `make clock-report-routed` |
| port registers from their mean, every corner | 0.3 ns | 0.228 ns worst (`clk_scan`, shift, slow); 0.034 ns `clk_core` in func | `make clock-report-routed`, sign-off `clocks` |
| port budgets | smp 2.8 ns, lnk 4.0 ns, apb 11 ns | met in every mode and corner | sign-off `slack`, `sdc` |
| static IR drop | 3% a rail | 0.097% (1.16 mV), fed at every TopMetal1 strap | sign-off `ir` |
| supply current density | the kit's limits | worst 0.116 of the limit (`VDD` Metal1 rail) | `make current-density` ([runs/current_density.rst](runs/current_density.rst)) |
| power | none stated | 71.0 mW at the typical corner, workload run | sign-off `power` |
| utilization | 52% | 51.86% routed | `make utilization` |
| aspect ratio | 4:1 | 4.00 (3552.96 x 888.30 um) | `make utilization` |
| routing layers | Metal1 to Metal5 | Metal1 to Metal5; 0 router markers | stages 11 and 12, sign-off `routing` |
| DRC, LVS | clean | clean with the kit's main rules; 0 markers with its extra rules, on the reference layout of `dffec02` and on the release layout | sign-off `drc`, `lvs`; [runs/drc_extra.rst](runs/drc_extra.rst) |
| scan chains | 8 within 10%, lockups at domain changes | 8 of 775 to 797 flops (spread 2.8%), 10 lockups traced to their clock selectors on `final.odb`; flush 16 of 16 on the routed netlist | `make own-checks-routed` |
| no control output unknown after reset | four-state simulation | 8 of 8 on the routed netlist | `make xcheck XCHECK_NETLIST=build/pnr/final.v` |

The IR figure feeds the grid at all its TopMetal1 straps, as the block's supply pins stand; the chip must feed every strap for it to hold, and the chip's drop adds to it ([doc/integration.rst](doc/integration.rst)).

### Closed and open in release 1.0

Closed in this release, each with its run (the review of the signed-off layout, LR-1 to LR-11 in [doc/design_review.rst](doc/design_review.rst)):

- Crossing exceptions end on the crossing table's endpoints, every crossing is bounded at 6.998 ns, and the table gives each row's bound and reason (the specification, section 11.2); `make exceptions` lists every excepted endpoint per mode and fails on any of another kind.
- The capture-window rule belongs to the test program, with its spacing of 40 ns (the specification, section 11.1); the bench and `occ_tb` check it, and `runs/capture_crossing_endpoints.txt` lists the 122 capture-mode crossing endpoints for the masks.
- `tst_scan_en` is timed in shift and bounded in capture; the clock selection is held at the controllers' select pins. `rst_n` is bounded into every clear in shift and capture.
- Stage 14 writes the hand-off constraints and models on the routed arrivals; the own checks read `final.odb`; stage 12 balances the shift trees on the worse of the slow and fast corners.
- The controllers are simulated on the routed netlist with SDF at both corners; `tst_mode` changes only with the functional clocks stopped (the specification, section 11.1).
- The capture test shifts patterns in, captures two pulses in one domain and shifts out on the routed netlist with SDF. The bench has a scan-shift run. Hand-off checks: DRC with the extra rules, supply current density, cell census ([runs/census.rst](runs/census.rst)), LEF pins against the DEF, the view list with checksums (`make handoff-list`).

Open, each with its reason, in the list below and in [tb/README.rst](tb/README.rst).

### Known gaps

- Two mutants survive the sign-off draw: a bank's clear flag not reset (24) and a register loaded in idle cycles (100). Neither changes a port under the specification ([tb/README.rst](tb/README.rst)). Survivor 24 shows in four-state simulation only.
- The capture test predicts with the same netlist at zero delay, so it finds timing, shift and chain faults, not logic faults against the RTL; functional inputs are held at 0 and outputs are not observed, and the APB domain captures nothing. It ran on the reference layout of `dffec02` and on the release layout. One earlier bench state gave 12 untraced mismatches at the slow corner that the present start-up sequence does not show.
- The hand-off constraints are one file a mode for three corners; sign-off resolves each corner on its own, so 8 of its 21 reference registers are the hand-off's, and port slacks differ by up to 7.8 ps ([runs/handoff_constraints.rst](runs/handoff_constraints.rst)).
- The timing models drop the exceptions that end on named pins, so the chip must bound `rst_n` and `tst_cap_*` itself ([doc/integration.rst](doc/integration.rst)).
- The block enforces neither the capture-window rule nor the `tst_mode` rule; both are test-program rules. A `tst_mode` change with the functional clocks running breaks the gate latches' setup (`make timed-occ-failing`).
- In the timed simulation the `clk_link` high phase at the east leaf is only 16 ps above its limit at the slow corner; the SDF carries no derates.
- Every counter and `HTW_MAX` is written 3 cycles before to 3 after the cycle in which it counts (`XOUT_COUNT` and `XDROP_COUNT` at 2 to 33 cycles after a crossing frame). The specification names no cycle for `HTW_MAX`; the bench takes the edge's first accumulator write. `XDROP_COUNT` is checked against the write cycles that the `XOUT_COUNT` trials find. The `THRESH` and counter trials place their write by the calibrated clock phase ([tb/README.rst](tb/README.rst)).
- Resets are tried at the minimum length of the interface specification, section 6.2, only.
- The bench takes its frame origin from the first frame, so a frame one cycle early fails but one up to three cycles late passes.
- The sign-off `rtl` check settles 76 of 21,655 compare points by 20,000 random cycles, not a full proof (lane interpolation registers).
- `make eqcheck-placed` (in CI) proves the placed netlist with `tst_scan_en` held at 0 and `tst_so` not compared; a faulty netlist can take up to 30 minutes to fail it.
- Sign-off leaves the kit's extra DRC rules out at this size; they were run on their own on the reference layout of `dffec02` (1 h 44 min) and on the release layout (1 h 34 min), with 0 markers ([runs/drc_extra.rst](runs/drc_extra.rst)).
- The current-density limits are the process specification's for 105 C; it gives none at 125 C.
- The block has no Activ, poly or metal fill. The kit's density rules, run once on the block alone (layout of `26d02c8`), fail on every layer but GatPoly ([runs/density.rst](runs/density.rst)). TopMetal2 is the chip's, so fill is left to the chip.
- The `clk_core` feeder and trunk take 1.204 ns at the slow corner, over the plan's 0.8 ns; the insertion as a whole (2.155 ns) is under the plan's 2.6 ns and the 3.0 ns limit.

### Outline fixed at RTL freeze

The routed layout of the first full pass (commit `3e313de`) held 815,497 um2 of standard cells and 775,554 um2 of macros: 1,591,050 um2. At 52% the core is 3,059,712 um2. 229 rows of 3.78 um and 7,360 sites of 0.48 um give a core of 3532.80 x 865.62 um (3,058,062 um2, within 0.1%), and with the core margins a die of 3552.96 x 888.30 um. The release layout holds 810,471 um2 of standard cells, 51.86% of the core (`make utilization`).

## Size and LANES

`LANES` sets the number of step-insertion lanes, 2 to 4. It was set from the first synthesis to come nearest the planned 31,000 placed cells.

| LANES | synthesized cells | placed components |
|---|---|---|
| 4 | 36,297 | 45,541 |
| 2 | 33,815 | 43,083 |

Both lie above the plan, and two lanes come nearest, so `LANES` is 2. The current RTL synthesizes to 34,018 cells (sign-off `size`). The release layout holds 50,342 instances without fill (`make census`, [runs/census.rst](runs/census.rst)): 31,925 synthesized cells, 2,021 tie cells (one per tied SRAM input), 922 scan-enable buffers, 10 lockup latches, 1,666 clock-tree cells, 3,320 hold buffers, 10,468 repair and port buffers and 10 SRAMs. At two lanes an edge takes 16 tap groups, so the sustained interval is `16 x 32 / 28 = 18.3` core cycles, 9.15 when normalized to four lanes.

## Running

Tools: the `signoff` command (sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis with its equivalence proof, the flow through detailed placement, the equivalence proof of the placed netlist (`make eqcheck-placed`), the own floorplan and scan checks, the crossing-exception report on the placed database (`make exceptions-placed`), and `signoff run --early` on the synthesized netlist and on the placed DEF. The last CI run is named under "Release record" below.

| target | what |
|---|---|
| `make synth`, `make eqcheck`, `make eqcheck-placed` | synthesis, and the proofs of the synthesized and the placed netlist against the RTL |
| `make place`, `make timing`, `make checks`, `make picture` | floorplan to detailed placement, timing per mode, own floorplan and scan checks, picture |
| `make cts`, `make clock-report`, `make clock-report-routed` | clock trees, own insertion and skew report per domain, mode and corner, on placement estimates or on the routed SPEF |
| `make gds`, `make handoff` | routing, post-route ECO (slew, load, setup and hold on extracted wires), fill, final database, SPEF, GDS; GDS, LEF, Liberty, netlist, SPEF and SDC views |
| `make scan-flush`, `make xcheck`, `make utilization` | own checks: chain flush, four-state reset check, utilization |
| `make exceptions`, `make closure-report` | every crossing exception's endpoints by row of the crossing table; the worst paths of each mode by class |
| `make sdf`, `make timed-occ`, `make timed-occ-failing` | SDF of the routed block; the clock controllers on the routed netlist with delays, and the inputs that must fail it |
| `make capture-test` | patterns shifted in, captured at speed in each domain and shifted out, on the routed netlist |
| `make census`, `make check-lef-pins`, `make handoff-list`, `make current-density` | hand-off checks: cell census, LEF pins against the DEF, view list with SHA-256, supply current density |
| `signoff run signoff/sundog_ebc.toml` | the whole sign-off, after `make gds` |
| `signoff run signoff/drc_extra.toml --only drc` | the kit's DRC with its extra rules (over 1.5 hours) |
| `make signoff` | the release: every stage to GDS with the ECO stage, the hand-off views, the own checks on the routed design (`make own-checks-routed`), `signoff run --release` into `build/signoff/release`, and the supply current density on that run |

### Release record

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
