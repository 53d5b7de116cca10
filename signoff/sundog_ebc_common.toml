# Sign-off configuration of sundog_ebc shared by both grades (signoff/sundog_ebc.toml at 142.9 MHz,
# signoff/sundog_ebc_160.toml at 160 MHz): macros, scan ports added at layout, port budgets that the
# limits leave out, decks, allowed latches and crossings. It holds no limit and no clock period.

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

# Lockup latches stitched at every change of clock domain along a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clock domains (the specification, section 12)"

# Clock-domain crossings (the specification, section 11.2)
[[crossing]]
scheme = "synchroniser"
from = ["tst_cap_core", "tst_cap_link"]
reason = "capture requests from the test pads, asynchronous to the functional clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack", "u_regs.core_ready", "u_qin.head_gray", "u_qin.wr_gray", "u_qout.head_gray", "u_qout.wr_gray"]
reason = "APB request and acknowledge levels, the core-ready flag and the Gray-coded queue pointers, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
reason = "APB request data held while the request level stands; the core loads it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_err", "u_regs.ack_rdata"]
reason = "answer of the core held while the acknowledge level stands; the APB side takes it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous reset into each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_core.sync_stage2"]
reason = "the core domain's reset state, synchronized into the APB domain by u_core_rst_sync"

# Test modes: rst_n bypasses the synchronizers, and the chain outputs show the last flop of each chain
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "in test mode rst_n drives every scanned flop's clear directly, and the clock controllers' own reset synchronizers, which run on the functional clocks; the tester holds it static during shift and capture"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["*"]
to = ["tst_so"]
reason = "in capture mode tst_so shows the last flop of each chain, which the tester reads only by shifting afterwards"
