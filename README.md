# Sundog-EBC

Sundog-EBC is the event-to-sample boundary converter of the emulator interface chip. Inbound, it turns timed level-step events from the emulator link into band-limited sample frames: each edge inserts a minimum-phase step residual into per-channel accumulator rings, and a drain adds each channel's held level and sends 16 channels of 16-bit samples as a 256-bit frame every 32 core cycles. Outbound, it compares input frames with per-channel hysteresis thresholds and returns a timed event for every crossing. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, clocked at 142.9 MHz, with functional, scan shift and at-speed capture modes.

![Routed layout](doc/routed.png)

The specification is [doc/specification.rst](doc/specification.rst); what is seen at the ports and registers is specified in [doc/interface.rst](doc/interface.rst), and the notes for the chip are [doc/integration.rst](doc/integration.rst). The review of the plan, with the weaknesses found since, is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is **signed off**: `signoff run signoff/sundog_ebc.toml --record` gives `SIGNOFF PASS` (29 checks pass; frozen, rebuilt, levels, faults and record are not applicable) in all three modes at the slow, typical and fast corners, at commit `5b9acf5`, on the layout that `make gds` built at commit `13d6378` (RTL, flow and constraints as at `5b9acf5`; the layout of `26d02c8`, whose pass is in [runs/rtl_freeze_pass.rst](runs/rtl_freeze_pass.rst)). The summary lines are in [runs/signoff_5b9acf5.txt](runs/signoff_5b9acf5.txt) and the figures in [runs/signoff.csv](runs/signoff.csv). The own scripts pass on the same layout (`make own-checks-routed`). [signoff/pending](signoff/pending) is empty.

**RTL freeze** is at commit `a0e06fd`. Later RTL changes need a reason from a report, a review or a failing test, named in their commit. The outline was fixed at the same time: 229 rows and 7,360 sites, a die of 3552.96 x 888.30 um (below).

Figures come from that sign-off run unless a row names another.

| target | limit | measured | run |
|---|---|---|---|
| edge interval, normalized to four lanes | at most 10 core cycles | 9.13 (18.26 at LANES 2) | sign-off `bench`, run `workload` |
| head to first accumulator write | at most 11 core cycles | 7 | every bench run (`HTW_MAX`) |
| bench on the RTL and on both netlists | every run passes | 10 of 10; gate simulation 20 of 20, each from three random starts and all ones | sign-off `bench`, `gatesim` |
| resets at the minimum length (80 ns), alone and together, in each cycle of each transfer between clocks, from a random start | every check passes | 57 resets a run, seeds 1 to 3 pass | `tests/run_bench.sh`, run `minreset` |
| capture controllers | exactly two functional-period pulses a request, no short pulse | 40 requests, each two whole pulses; 17 `tst_cap_core` requests in the bench | `tests/unit/run_periph.sh` (`occ_tb`), bench run `corestop` |
| coverage | 90% lines and branches | 99.87% and 99.65% | sign-off `coverage` |
| mutants | 85% all, 70% control | 28 of 30 (93.3%), 19 of 20 (95%); survivors and their reasons in [tb/README.rst](tb/README.rst) | sign-off `mutants` |
| setup, slow corner, every mode | slack at least 0 | +0.390 ns | sign-off `slack` |
| hold, every mode and corner | slack at least 0 | +0.110 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off `electrical` |
| clock insertion, every domain and mode, slow | under 3.0 ns | 2.216 ns worst (`clk_link`, func and capture); `clk_core` 2.077 ns | `make clock-report-routed` (SPEF of each corner, scaled as sign-off scales it) |
| clock skew within a domain, slow | 0.6 ns | 0.318 ns `clk_core` (flops and SRAMs); 0.458 ns `clk_scan` in shift | `make clock-report-routed` |
| `clk_core` stages, slow, func (the plan's budget) | port and controller 1.0 ns, feeder and trunk 0.8 ns, leaves 0.8 ns | 0.403 ns, 1.154 ns, 0.520 ns | `make clock-report-routed` |
| port registers from their mean | 0.3 ns | 0.217 ns worst (`clk_scan`, shift); 0.029 ns `clk_core` by sign-off | `make clock-report-routed`, sign-off `clocks` |
| port budgets | smp 2.8 ns, lnk 4.0 ns, apb 11 ns | met in every mode and corner | sign-off `slack`, `sdc` |
| static IR drop | 3% a rail | 0.086% VDD, 0.075% VSS, fed at every TopMetal1 strap | sign-off `ir` |
| power | none stated | 71.2 mW at the typical corner, workload run | sign-off `power` |
| utilization | 52% | 52.51% routed | `make utilization` |
| aspect ratio | 4:1 | 4.00 (3552.96 x 888.30 um) | `make utilization` |
| routing layers | Metal1 to Metal5 | Metal1 to Metal5; 0 router markers | stages 11 and 12, sign-off `routing` |
| DRC, LVS | clean | clean (kit's main rules; extra rules left out above 10,000 cells) | sign-off `drc`, `lvs` |
| scan chains | 8 within 10%, lockups at domain changes | 8 of 781 to 789 flops (spread 1.02%); flush 16 of 16 on the routed netlist | `make checks`, `make scan-flush SCAN_NETLIST=build/pnr/final.v` |
| no control output unknown after reset | four-state simulation | 8 of 8 on the routed netlist | `make xcheck XCHECK_NETLIST=build/pnr/final.v` |

The IR figure feeds the grid at all its TopMetal1 straps, as the block's supply pins stand; the chip's real feed points are not known here, and the chip's drop adds to it.

### Outline fixed at RTL freeze

The routed layout of the first full pass (commit `3e313de`) held 815,497 um2 of standard cells and 775,554 um2 of macros: 1,591,050 um2. At 52% the core is 3,059,712 um2. 229 rows of 3.78 um and 7,360 sites of 0.48 um give a core of 3532.80 x 865.62 um (3,058,062 um2, within 0.1%), and with the core margins a die of 3552.96 x 888.30 um. On this pass the routed layout holds 830,270 um2 of standard cells, 52.51% of the core (`make utilization`).

### Known gaps

- The bench has no scan-shift phase; the chains are flushed by `make scan-flush`.
- Every counter and `HTW_MAX` is written 3 cycles before to 3 after the cycle in which it counts (`XOUT_COUNT` and `XDROP_COUNT` at 2 to 33 cycles after a crossing frame). The specification names no cycle for `HTW_MAX`; the bench takes the edge's first accumulator write. `XDROP_COUNT` is checked against the write cycles that the `XOUT_COUNT` trials find, not against an absolute cycle. The `THRESH` and counter trials place their write by the calibrated clock phase; the write's core cycle is measured again only in the `XDET_ENABLE` trials ([tb/README.rst](tb/README.rst)).
- Resets are tried at the minimum length of the interface specification, section 6.2, only. From the random start state, a flop whose reset net starts low takes its reset value at its clock's first edge in simulation, so the port checks of the first reset start there.
- The bench takes its frame origin from the first frame, so a frame one cycle early fails but one up to three cycles late passes.
- Three mutants survive the sign-off draw (a read enable not gated in scan shift, a bank's clear flag not reset, a register loaded in idle cycles); none changes a port under the specification, and each is listed with its reason in [tb/README.rst](tb/README.rst).
- The sign-off `rtl` check reports 76 of 21,655 compare points settled by 20,000 random cycles, not a full proof (lane interpolation registers).
- `make eqcheck-placed` (in CI) proves the placed netlist with `tst_scan_en` held at 0 and `tst_so` not compared; a faulty netlist can take up to 30 minutes to fail it, as a wrong gate deep in the logic was seen to end without an answer at the time limit.
- The kit's extra DRC rules are left out by sign-off at this size (`--release` over 10,000 cells).
- The block has no Activ, poly or metal fill. The kit's density rules, run once on the block alone, fail on every layer but GatPoly (Metal2 14.57%, Activ 33.69%; [runs/density.rst](runs/density.rst)). TopMetal2 is the chip's and cannot be filled here, so fill is left to the chip ([doc/integration.rst](doc/integration.rst), "Known limits").
- The `clk_core` feeder and trunk take 1.154 ns at the slow corner, over the plan's 0.8 ns; the controller and port (0.403 ns) and the leaves (0.520 ns) are under theirs, and the insertion as a whole (2.077 ns) is under the plan's sum of 2.6 ns and the 3.0 ns limit.

## Size and LANES

`LANES` sets the number of step-insertion lanes, 2 to 4. It was set from the first synthesis to come nearest the planned 31,000 placed cells.

| LANES | synthesized cells | placed components |
|---|---|---|
| 4 | 36,297 | 45,541 |
| 2 | 33,815 | 43,083 |

Both lie above the plan, and two lanes come nearest, so `LANES` is 2. The current RTL synthesizes to 34,030 cells. From synthesized to routed cells the flow adds about 2,000 tie cells (one per tied SRAM input), about 900 scan-enable buffers (fanout 8), port and repair buffers, about 1,300 clock-tree buffers and a few thousand hold buffers: 51,363 instances without fill. At two lanes an edge takes 16 tap groups, so the sustained interval is `16 x 32 / 28 = 18.3` core cycles, 9.15 when normalized to four lanes.

## Running

Tools: the `signoff` command (sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

A fresh clone of commit `e9014bf` passed it in 378 s with an empty HOME. It runs the model's tests, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis with its equivalence proof, the flow through detailed placement, the equivalence proof of the placed netlist (`make eqcheck-placed`), the own floorplan and scan checks, and `signoff run --early` on the synthesized netlist and on the placed DEF.

| target | what |
|---|---|
| `make synth`, `make eqcheck`, `make eqcheck-placed` | synthesis, and the proofs of the synthesized and the placed netlist against the RTL |
| `make place`, `make timing`, `make checks`, `make picture` | floorplan to detailed placement, timing per mode, own floorplan and scan checks, picture |
| `make cts`, `make clock-report`, `make clock-report-routed` | clock trees, own insertion and skew report per domain, mode and corner, on placement estimates or on the routed SPEF |
| `make gds`, `make handoff` | routing, post-route ECO (slew, load, setup and hold on extracted wires), fill, final database, SPEF, GDS; GDS, LEF, Liberty, netlist, SPEF and SDC views |
| `make scan-flush`, `make xcheck`, `make utilization` | own checks: chain flush, four-state reset check, utilization |
| `signoff run signoff/sundog_ebc.toml` | the whole sign-off, after `make gds` |
| `make signoff` | the release: every stage to GDS with the ECO stage, the hand-off views, the own checks on the routed design (`make own-checks-routed`), and `signoff run --release` into `build/signoff/release` |

A fresh clone of commit `e9014bf` ran `make signoff` in 1,012 s with an empty HOME: the own checks pass and the release gives `SIGNOFF PASS` (29 checks pass, `record` among them with its 19 figures; [runs/release_e9014bf.txt](runs/release_e9014bf.txt)).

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
