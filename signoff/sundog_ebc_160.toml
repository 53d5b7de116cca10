# Sign-off configuration of sundog_ebc, 160 MHz grade: the same layout as signoff/sundog_ebc.toml with
# clk_core at 6.25 ns. The locked limits of this grade come first (power at most 56 mW among them);
# the rest is shared (signoff/sundog_ebc_common.toml).
include = ["signoff/sundog_ebc_160.limits.toml", "signoff/sundog_ebc_common.toml"]
design = "design.json"

[files]
synth = "build/synth/sundog_ebc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# clk_core at 6.25 ns: each mode's SDC reads core_period (flow/sdc/clock_core.tcl)
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]
vars = { core_period = "6.25" }

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]
vars = { core_period = "6.25" }

[[mode]]
name = "capture"
sdc = ["flow/capture.sdc"]
vars = { core_period = "6.25" }

# The clock controllers' own flops run on the functional clocks in shift mode too.
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_link"]
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]


# The workload run at the grade's period: sign-off's power check wants clk_core at the SDC's 6.25 ns
# (a run at the bench's default of 6.998 ns failed it on the layout of run G, runs/timing_160/layout_runs.rst)
[power]
workload = "test=workload +period_ns=6.25"
