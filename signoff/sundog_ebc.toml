# Sign-off configuration of sundog_ebc. The locked limits come first; this file adds what
# follows the implementation: files, modes, macros, the port budgets that the limits leave
# out, and the scan ports added at layout.
include = "signoff/sundog_ebc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sundog_ebc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched after global placement; in functional comparison the
# enable is held low and the chain ports are not compared.
[[inserted]]
hold = { tst_scan_en = 0, tst_mode = 0 }
ports = ["tst_si*", "tst_so*"]
stage = "layout"
reason = "scan chains and lockup latches are added after global placement"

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

# Port budgets that the limits leave out (the specification, section 13)
[[timing.port]]
name = ["tst_si*", "tst_so*", "tst_scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["tst_si*", "tst_so*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["smp_*", "lnk_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["apb_*"]
modes = ["capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# The extra rules of the kit's deck run on one core; at this size the release leaves them out too.
[decks]
extra_rules = false
