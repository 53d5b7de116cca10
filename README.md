# Sundog-EBC

Sundog-EBC is the event-to-sample boundary converter of the emulator interface chip. Inbound, it turns timed level-step events from the emulator link into band-limited sample frames: each edge inserts a minimum-phase step residual into per-channel accumulator rings, and a drain adds each channel's held level and sends 16 channels of 16-bit samples as a 256-bit frame every 32 core cycles. Outbound, it compares input frames with per-channel hysteresis thresholds and returns a timed event for every crossing. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, clocked at 142.9 MHz, with functional, scan shift and at-speed capture modes.

![Routed layout](doc/routed.png)

The specification is [doc/specification.rst](doc/specification.rst); what is seen at the ports and registers is specified in [doc/interface.rst](doc/interface.rst), and the notes for the chip are [doc/integration.rst](doc/integration.rst). The review of the plan, with the weaknesses found since, is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The first full pass reached a routed GDS, and a whole sign-off run judged it: `signoff run signoff/sundog_ebc.toml --record`, all three modes, slow, typical and fast corners, on the layout built from commit `881eac1` (its RTL, constraints and flow equal those of the merge commit `0f50c71`). 26 checks pass, drc, lvs, routing, antenna, equiv, rtl, gatesim, crossings, clocks, power and ir among them. `slack` and `electrical` fail; they stand in [signoff/pending](signoff/pending) with the utilization miss and the own clock report's fast-corner port spread. RTL freeze is not declared yet: the routed timing calls for RTL changes in the threshold readback and the crossing detector's pick (below).

Figures come from that run unless a row names another.

| target | limit | measured | run |
|---|---|---|---|
| edge interval, normalized to four lanes | at most 10 core cycles | 9.13 (18.26 at LANES 2) | sign-off `bench`, run `workload` |
| head to first accumulator write | at most 11 core cycles | 7 | every bench run (`HTW_MAX`) |
| bench on the RTL and on both netlists | every run passes | 9 of 9; gate simulation 18 of 18 | sign-off `bench`, `gatesim` |
| coverage | 90% lines and branches | 99.86% and 99.65% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off `mutants` |
| setup, slow corner, func and capture | slack at least 0 | -0.082 ns, 5 endpoints | sign-off `slack` |
| hold, fast corner | slack at least 0 | +0.043 ns | sign-off `slack` |
| clock insertion, `clk_core`, slow | under 3.0 ns | 2.53 ns (sign-off `clock_latency_ns`); 2.83 ns by the own report on placement estimates | sign-off `clocks`, `scripts/report_clocks.tcl` |
| clock skew within a domain | 0.6 ns | 0.32 ns (`clk_core`, flops and SRAMs) | `scripts/report_clocks.tcl`, commit `3e313de` |
| port budgets | smp 2.8 ns, lnk 4.0 ns, apb 11 ns | met in every mode and corner | sign-off `slack`, `sdc` |
| static IR drop | 3% a rail | 0.13% (1.53 mV), fed at every TopMetal1 strap | sign-off `ir` |
| power | none stated | 70.8 mW at the typical corner, workload run | sign-off `power` |
| utilization | 52% | 56.70% routed | sign-off `placement` |
| aspect ratio | 4:1 | 4.00 (3402.24 x 850.50 um) | `make utilization` |
| routing layers | Metal1 to Metal5 | Metal1 to Metal5; 0 router markers | stage 11, sign-off `routing` |
| DRC, LVS | clean | clean (kit's main rules; extra rules left out above 10,000 cells) | sign-off `drc`, `lvs` |
| scan chains | 8 within 10%, lockups at domain changes | 8 of 774 to 790 flops, 9 lockups; flush passes on the routed netlist of `3e313de` | `make checks`, `make scan-flush` |
| no control output unknown after reset | four-state simulation | 8 of 8 on the routed netlist of `3e313de` | `make xcheck` |

The IR figure feeds the grid at all its TopMetal1 straps, as the block's supply pins stand; the chip's real feed points are not known here.

### Outline proposed at RTL freeze

The routed layout of `3e313de` holds 815,497 um2 of standard cells (51,363 instances without fill) and 775,554 um2 of macros: 1,591,050 um2. At 52% the core is 3,059,712 um2. With the row and margin offsets of the floorplan, `(4H - 20.16)(H - 22.68) = 3,059,712` gives a die of **3554.02 x 888.51 um** (`make utilization`). The current die, 3402.24 x 850.50 um, was sized from the synthesized area before repair.

### Timing findings of the routed layout

- The worst setup path runs from `u_regs.thresh_chan` through the threshold readback multiplexer in the north band and back across the accumulator row to `u_regs.ack_rdata`, in one cycle. A register at the multiplexer's output removes it.
- The next runs from a slice's `pending` flag through the crossing detector's 16-way priority pick to `u_xdet.div_den`; its wires span the 3.4 mm north band. A registered request vector in `ebc_xdet` shortens it.
- Both are RTL changes whose reason is the sign-off slack report.
- The scan-enable tree and some repair buffers read about half their routed slew at placement, so the 1.0 ns limit is missed after routing.

### Known gaps

- CI's equivalence proof covers the synthesized netlist; the placed netlist, with scan and repair, is compared by the sign-off `equiv` and `rtl` checks of the whole run only.
- The bench has no scan-shift phase; the chains are flushed by `make scan-flush`. The same-cycle rule of a `THRESH` write is checked only in the slice's unit bench.
- The bench takes its frame origin from the first frame, so a frame one cycle early fails but one up to three cycles late passes.
- Five mutants survive with reasons in `tb/README.rst`; the sign-off bars are met.
- The own clock report measures on placement wire estimates, also on the routed database.
- The `clk_core` feeder and trunk take 1.77 to 1.91 ns against the plan's 0.8 ns; the insertion as a whole meets 3.0 ns.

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

It runs the model's tests, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis with its equivalence proof, the flow through detailed placement with the own floorplan and scan checks, and `signoff run --early` on the synthesized netlist and on the placed DEF.

| target | what |
|---|---|
| `make synth`, `make eqcheck` | synthesis, and its proof against the RTL |
| `make place`, `make timing`, `make checks`, `make picture` | floorplan to detailed placement, timing per mode, own floorplan and scan checks, picture |
| `make cts`, `make clock-report` | clock trees, own insertion and skew report per domain, mode and corner |
| `make gds`, `make handoff` | routing, post-route ECO (slew, load, setup and hold on extracted wires), fill, final database, SPEF, GDS; GDS, LEF, Liberty, netlist, SPEF and SDC views |
| `make scan-flush`, `make xcheck`, `make utilization` | own checks: chain flush, four-state reset check, utilization |
| `signoff run signoff/sundog_ebc.toml` | the whole sign-off, after `make gds` |

## Repository

| folder | content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | bit-exact reference model in Python, with its tests |
| `tb/` | top-level testbench, its vector generator and vectors |
| `tests/` | unit benches and own checks |
| `flow/` | constraints by mode and the layout stages, one script a stage |
| `tools/` | synthesis script and tool settings |
| `scripts/` | own checks and the pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records |
| `doc/` | specification, interface specification, integration notes, review table and pictures |
