# The kit's DRC deck with its extra rules, for runs/drc_extra.rst. The whole sign-off leaves the
# extra rules out ([decks] extra_rules = false in sundog_ebc.toml). An included file cannot set that
# key again, so this file includes the locked limits and repeats from sundog_ebc.toml only what drc
# reads: the design, the files and the macros. It serves drc alone.
# Run: signoff run signoff/drc_extra.toml --only drc --out build/signoff/drc_extra -j 4
include = "signoff/sundog_ebc.limits.toml"
name = "sundog_ebc_drc_extra"
design = "design.json"

[files]
synth = "build/synth/sundog_ebc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
