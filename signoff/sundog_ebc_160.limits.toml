# Sundog-EBC, event-to-sample boundary converter, 160 MHz grade: the specification's
# limits. The same flat block and layout as the 142.9 MHz grade, with clk_core faster.
# Corners are the kit's: slow_1p08V_125C (setup, hold),
# typ_1p20V_25C, fast_1p32V_m40C (hold).
# Modes: func, shift (every flop on clk_scan), capture (at-speed, through the
# core and link clock controllers; the APB domain on clk_scan).

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. Setup uncertainty is 3% of the period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]            # 160 MHz, from the chip clock pad via the top
modes = ["func", "capture"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_link"]            # 125 MHz, forwarded by the emulator link, asynchronous
modes = ["func", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_apb"]             # 50 MHz, from the fabric, asynchronous
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_scan"]            # 25 MHz, from the test pads
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["smp_*"]               # sample frames, north edge, on clk_core
modes = ["func", "capture"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["lnk_*"]               # emulator link, south edge, on clk_link
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["apb_*"]               # APB, west edge, on clk_apb
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Throughput: one edge per ten core cycles at four lanes, drain included, with
# all channels streaming. The workload run prints 'FIGURE edge_interval N'
# (core cycles per dispatched edge, sustained) and 'FIGURE lanes L'.
[[goal]]
figure = "edge_interval_at_four_lanes"
value = "bench_edge_interval * bench_lanes / 4"
max = 10.0

# Latency: queue head to first accumulator write, at most 11 core cycles.
# Every run prints 'FIGURE head_to_write N', its largest value.
[[goal]]
figure = "bench_max_head_to_write"
max = 11

# Outline: rectangular, 4:1, 52% utilization, fixed at RTL freeze. The first full
# pass held 1,591,050 um2 of cells and macros; at 52% the core is 3,059,712 um2,
# and with the core margins the die is 3552.96 x 888.30 um = 3,156,096 um2.
# The die keeps that outline from RTL freeze on.
[[goal]]
figure = "die_area_um2"
min = 3150000
max = 3160000

# Power: at most 56 mW on the workload run at 160 MHz, the 142.9 MHz grade's
# 50 mW at the same energy a core cycle (350 pJ).
[[goal]]
figure = "power_mw"
max = 56.0
