# Sign-off configuration of sundog_ebc, 142.9 MHz grade. The locked limits come first; this file adds
# what follows the implementation: files, modes and the clocks of shift mode; the rest is shared with
# the 160 MHz grade (signoff/sundog_ebc_common.toml).
include = ["signoff/sundog_ebc.limits.toml", "signoff/sundog_ebc_common.toml"]
design = "design.json"

[files]
# Release 2.0: the layout is built from the synthesized netlist of the RTL (change C-1 included);
# signoff/sundog_ebc_160.toml reads the same files
synth = "build/synth/sundog_ebc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# clk_core at 6.998 ns: flow/sdc/clock_core.tcl's default core_period
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/capture.sdc"]

# The clock controllers' own flops run on the functional clocks in shift mode too.
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 6.998
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_link"]
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# The project's power goal at 142.9 MHz since release 1.1 (the locked limits of this grade hold none)
[[goal]]
figure = "power_mw"
max = 50.0
