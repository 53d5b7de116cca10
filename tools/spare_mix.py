#!/usr/bin/env python3
"""Spare-cell mix of the islands, chosen from a routed netlist's cell statistics.

Usage: spare_mix.py NETLIST LIBERTY OUT

NETLIST is the routed netlist that the mix is chosen from (release 1.1's build/pnr/final.v);
LIBERTY gives the cells' areas (the platform's typical standard-cell Liberty). OUT receives the
mix table that stage 5_1 reads (flow/spare_mix.txt). The statistics are printed.

Rules:
- Each function family of the plan (two- and three-input NAND and NOR, AND-OR-invert, OR-AND-invert,
  inverter, 2:1 multiplexer, XOR, buffer, hold delay) is served by its most used drive-1 variant in
  the netlist; the buffers by the two most used strengths; the hold delay by the kit's longest delay
  cell (the netlist holds none: its hold buffers are plain buffers).
- Every island holds one cell of each family, and two of each family that makes up more than 10% of
  the netlist's logic cells (cells other than flops, clock gates, ties and buffers).
- Register islands add two scan flops of the design's own kind (the most used flop) on their own
  clock gate.
- Every input is tied to the island's own tie-low cells, at most 8 pins a tie (the Liberty's
  default_max_fanout); each island holds one tie-high cell as a spare.
"""
import re
import sys
from collections import Counter

FAMILIES = [
    # family, pattern of the cell name stem, plan wording
    ("nand2", r"nand2", "two-input NAND"),
    ("nand3", r"nand3", "three-input NAND"),
    ("nor2", r"nor2", "two-input NOR"),
    ("nor3", r"nor3", "three-input NOR"),
    ("aoi", r"a\d+oi", "AND-OR-invert"),
    ("oai", r"o\d+ai", "OR-AND-invert"),
    ("inv", r"inv", "inverter"),
    ("mux2", r"mux2", "2:1 multiplexer"),
    ("xor", r"x(n)?or2", "XOR"),
]
LOGIC_EXCLUDE = r"sdfrbpq|dfrbpq|slgcp|lgcp|tie|buf|dllrq|antenna|fill|decap"
HOLD_DELAY = "sg13g2_dlygate4sd3_1"
TIE_FANOUT = 8


def read_areas(path):
    text = open(path).read()
    areas = {}
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
        areas[match.group(1)] = float(match.group(2))
    if not areas:
        sys.exit("no cell areas in " + path)
    return areas


def read_counts(path):
    counts = Counter()
    for line in open(path):
        match = re.match(r"\s*(sg13g2_\w+)\s+\S+\s*\(", line)
        if match:
            counts[match.group(1)] += 1
    if not counts:
        sys.exit("no sg13g2 instance in " + path)
    return counts


def input_pins(cell):
    """Input pin count of a cell, from its name (the kit's naming)."""
    stem = re.sub(r"^sg13g2_", "", cell)
    stem = re.sub(r"_\d+$", "", stem)
    if stem in ("inv", "buf") or stem.startswith("dlygate"):
        return 1
    if stem == "mux2":
        return 3
    match = re.match(r"n?(and|or)(\d)", stem)
    if match:
        return int(match.group(2))
    match = re.match(r"x(n)?or2", stem)
    if match:
        return 2
    match = re.match(r"a(\d)(\d)(\d)?oi", stem)
    if match:
        return sum(int(d) for d in match.groups() if d)
    match = re.match(r"o(\d)(\d)(\d)?ai", stem)
    if match:
        return sum(int(d) for d in match.groups() if d)
    sys.exit("no pin count for " + cell)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, liberty, out = sys.argv[1:]
    areas = read_areas(liberty)
    counts = read_counts(netlist)
    logic = {cell: n for cell, n in counts.items() if not re.search(LOGIC_EXCLUDE, cell)}
    logic_total = sum(logic.values())
    std_area = sum(areas[cell] * n for cell, n in counts.items())

    print(f"netlist {netlist}: {sum(counts.values())} standard cells, {std_area:.1f} um2; "
          f"{logic_total} logic cells")
    print(f"{'family':8} {'cell':24} {'count':>6} {'share':>7}  (drive-1 variants of the family)")
    mix = []
    for family, pattern, wording in FAMILIES:
        members = {cell: n for cell, n in logic.items()
                   if re.fullmatch(r"sg13g2_" + pattern + r"_1", cell)}
        family_all = sum(n for cell, n in logic.items()
                         if re.fullmatch(r"sg13g2_" + pattern + r"(b)?_\d+", cell))
        if not members:
            sys.exit(f"no drive-1 {wording} in the netlist")
        cell = max(members, key=lambda c: (members[c], c))
        share = family_all / logic_total
        for other in sorted(members, key=lambda c: -members[c]):
            print(f"{family:8} {other:24} {members[other]:6d} {members[other] / logic_total:7.1%}"
                  + ("  <- chosen" if other == cell else ""))
        print(f"{family:8} {'(family, all drives)':24} {family_all:6d} {share:7.1%}")
        mix.append((family, cell, 2 if share > 0.10 else 1, wording))

    buffers = {cell: n for cell, n in counts.items() if re.fullmatch(r"sg13g2_buf_\d+", cell)}
    two = sorted(buffers, key=lambda c: (-buffers[c], c))[:2]
    for cell in sorted(buffers, key=lambda c: -buffers[c]):
        print(f"{'buffer':8} {cell:24} {buffers[cell]:6d}" + ("  <- chosen" if cell in two else ""))
    for cell in sorted(two, key=lambda c: int(c.split("_")[-1])):
        mix.append(("buf", cell, 1, "buffer"))
    print(f"{'delay':8} {HOLD_DELAY:24} {counts.get(HOLD_DELAY, 0):6d}  <- the kit's longest hold delay")
    mix.append(("delay", HOLD_DELAY, 1, "hold delay"))

    flops = {cell: n for cell, n in counts.items() if re.fullmatch(r"sg13g2_sdfrbpq_\d+", cell)}
    flop = max(flops, key=lambda c: flops[c])
    gate = "sg13g2_slgcp_1"
    print(f"{'flop':8} {flop:24} {flops[flop]:6d}  <- the design's scan flop; {gate} clocks them")

    logic_pins = sum(input_pins(cell) * n for _, cell, n, _ in mix)
    logic_ties = -(-logic_pins // TIE_FANOUT)
    register_pins = 2 + 2 * 4          # GATE, SCE; D, SCD, SCE, RESET_B of each flop
    register_ties = -(-register_pins // TIE_FANOUT)

    rows = []
    for family, cell, n, wording in mix:
        rows.append(("logic", family, cell, n, wording))
    rows.append(("logic", "tielo", "sg13g2_tielo", logic_ties, f"ties of the {logic_pins} logic inputs"))
    rows.append(("logic", "tiehi", "sg13g2_tiehi", 1, "spare tie-high"))
    rows.append(("register", "gate", gate, 1, "island clock gate, GATE and SCE tied low"))
    rows.append(("register", "flop", flop, 2, "scan flops on the island gate"))
    rows.append(("register", "tielo", "sg13g2_tielo", register_ties,
                 f"ties of the {register_pins} gate and flop inputs"))

    logic_area = sum(areas[c] * n for k, _, c, n, _ in rows if k == "logic")
    register_area = sum(areas[c] * n for k, _, c, n, _ in rows if k == "register")
    with open(out, "w") as handle:
        handle.write("# Spare-cell mix of the islands. Generated by tools/spare_mix.py from the cell statistics of\n")
        handle.write(f"# {netlist} ({sum(counts.values())} standard cells); do not edit.\n")
        handle.write("# kind: every island holds the logic part; a register island adds the register part.\n")
        handle.write("# kind family cell count note\n")
        for kind, family, cell, n, wording in rows:
            handle.write(f"{kind} {family} {cell} {n} {wording.replace(' ', '_')}\n")
    print(f"logic part {logic_area:.1f} um2 an island, register part {register_area:.1f} um2; "
          f"1% of the netlist's standard-cell area is {std_area / 100:.1f} um2")


if __name__ == "__main__":
    main()
