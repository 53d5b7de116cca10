#!/usr/bin/env python3
"""Power by class from sign-off's per-instance power table (power/instances.tsv of a sign-off run).

Usage: power_classes.py LABEL=FILE [LABEL=FILE ...]

Each FILE is the tab-separated table that sign-off's power check writes, with the header
instance, cell, internal_w, switching_w, leakage_w, total_w. One column a file, one row a class,
in mW. Classes:
  sram         the macros (RM_*)
  flops        flops and latches (sdf*, dfrbp*, dlh*, dll* cells)
  clock gates  register groups' gates and the islands' gates (sg13g2_slgcp_1)
  clock tree   buffers of the clock trees, by the names the flow gives them (see CLOCK_PREFIXES)
  logic        every other cell that draws power (logic, repair and hold buffers, tie cells)
  no power     fill, decap, tap and antenna cells (listed to show that they draw none)
Exits 1 on a missing file, a wrong header, a line that does not parse, or a table without any
SRAM, flop, clock gate or clock tree cell.
"""
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Names of clock tree cells: the tree builder's (clkbuf_*), stage 9's trunk, feeder, port and delay
# buffers (clk_core_*, clk_link_*, clk_apb_*, clk_scan_*), SRAM and early-clock buffers
CLOCK_PREFIXES = ("clkbuf_", "clk_core_", "clk_link_", "clk_apb_", "clk_scan_", "sram_clock", "early_clock")
CLASSES = ["sram", "flops", "clock gates", "clock tree", "logic", "no power"]
NEEDED = ["sram", "flops", "clock gates", "clock tree"]


def classify(instance, cell):
    if cell.startswith("RM_"):
        return "sram"
    if cell == "sg13g2_slgcp_1":
        return "clock gates"
    if re.search(r"sdf|dfrbp|dlh|dll", cell):
        return "flops"
    if re.search(r"fill|decap|tap|antenna", cell):
        return "no power"
    if cell.startswith("sg13g2_buf_") and instance.startswith(CLOCK_PREFIXES):
        return "clock tree"
    return "logic"


def read_table(path):
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise SystemExit(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SystemExit(f"{path}:{number}: a power figure does not parse: {line.strip()}")
            entry = sums[classify(fields[0], fields[1])]
            entry[0] += 1
            for k in range(4):
                entry[k + 1] += values[k]
    for name in NEEDED:
        if sums[name][0] == 0:
            raise SystemExit(f"{path}: no cell of class {name}")
    return sums


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    runs = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            raise SystemExit(f"{argument}: give LABEL=FILE")
        label, path = argument.split("=", 1)
        try:
            runs.append((label, read_table(path)))
        except OSError as error:
            raise SystemExit(f"{path}: {error}")
    print("Power by class, mW (sign-off power check, workload activity, typical corner); cells in brackets")
    print()
    print(f"{'class':<12}" + "".join(f"{label:>24}" for label, _ in runs))
    for name in CLASSES:
        cells = "".join(f"{sums[name][4] * 1e3:>15.3f} ({sums[name][0]:>6})" for _, sums in runs)
        print(f"{name:<12}{cells}")
    totals = "".join(f"{sum(e[4] for e in sums.values()) * 1e3:>24.3f}" for _, sums in runs)
    print(f"{'total':<12}{totals}")
    print()
    print("clock tree split, mW: internal / switching")
    for label, sums in runs:
        entry = sums["clock tree"]
        print(f"  {label}: {entry[1] * 1e3:.3f} / {entry[2] * 1e3:.3f}")


if __name__ == "__main__":
    main()
