# Sundog-EBC

Sundog-EBC is the event-to-sample boundary converter of the emulator interface chip. Inbound, it turns timed level-step events from the emulator link into band-limited sample frames: each edge inserts a minimum-phase step residual into per-channel accumulator rings, and a drain adds each channel's held level and sends 16 channels of 16-bit samples as a 256-bit frame every 32 core cycles. Outbound, it compares input frames with per-channel hysteresis thresholds and returns a timed event for every crossing. It is one flat block in IHP SG13G2 with ten 256x32 SRAMs, clocked at 142.9 MHz, with functional, scan shift and at-speed capture modes.

![Placed layout](doc/placed.png)

The specification is [spec/sundog_ebc.md](spec/sundog_ebc.md). The review of the plan and its tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. No whole sign-off run has been made yet; the layout has been built through detailed placement, with a first clock tree.

Figures below come from commit `COMMIT` unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| edge interval, normalized to four lanes | at most 10 core cycles | 9.15 (18.3 at LANES 2) | bench `workload`, `signoff --only bench` |
| head to first accumulator write | at most 11 core cycles | 7 | every bench run (`HTW_MAX`) |
| setup slack at placement, func, slow corner | within 5% of the period (-0.35 ns) | see below | `make timing` |
| utilization | 52% | 52.09% at the floorplan | `build/pnr/reports/1_floorplan.txt` |
| aspect ratio | 4:1 | 4.00 (3386.88 x 846.72 um) | same |
| scan chains | 8, within 10% | 8 | `make checks` |

## Size and LANES

`LANES` sets the number of step-insertion lanes, 2 to 4. It was set from the first synthesis to come nearest the planned 31,000 placed cells.

| LANES | synthesized cells | placed components (cells, ties, scan enable tree, repair) |
|---|---|---|
| 4 | 36,297 | 45,541 |
| 2 | 33,815 | 43,083 |

Both lie above the plan. Two lanes come nearest, so `LANES` is 2. From synthesized to placed cells the flow adds about 2,000 tie cells (one per tied SRAM input), about 900 scan-enable buffers (fanout 8), 8 scan output buffers, 7 lockup latches and about 5,000 buffers from design and timing repair. The clock tree adds about 900 buffers and hold repair a few hundred more. At two lanes an edge takes 16 tap groups, so the sustained interval is `16 x 32 / 28 = 18.3` core cycles, which is 9.15 when normalized to four lanes.

## Running

Tools: the `signoff` command (sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis with its equivalence proof, the flow through detailed placement with the own floorplan and scan checks, and `signoff run --early` on the synthesized netlist and on the placed DEF.

Other targets: `make synth`, `make place`, `make timing`, `make checks`, `make picture`.

## Repository

| folder | content |
|---|---|
| `spec/` | specification |
| `rtl/` | Verilog RTL, one module per file |
| `model/` | bit-exact reference model in Python, with its tests |
| `tb/` | top-level testbench, its vector generator and vectors |
| `tests/` | unit benches and own checks |
| `flow/` | constraints by mode and the layout stages, one script a stage |
| `tools/` | synthesis script and tool settings |
| `scripts/` | own checks and the picture |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run records |
| `doc/` | review table and pictures |
