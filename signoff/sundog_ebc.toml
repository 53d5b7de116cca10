# Sign-off configuration of sundog_ebc. The locked limits come first; this file adds what
# follows the implementation: files, modes, macros, the port budgets that the limits leave
# out, and the scan ports added at layout.
include = "signoff/sundog_ebc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sundog_ebc.v"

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
