#!/usr/bin/env python3
"""Monitor points of the timed controller bench, with their minimum pulse widths, and the SDF's cover.

Reads the points and tree sinks that tests/timed/pick_points.tcl wrote, the netlist that the bench
simulates and the SDF of one corner. Writes:
  - points.svh for tests/timed/occ_timed_tb.sv: the point signals, names, domains and the minimum
    high and low widths (a leaf: its own WIDTH checks in the SDF; a selector: the largest over the
    flops and SRAMs of its tree), generated here and not kept in the repository;
  - a cover report: netlist instances with and without a CELL entry in the SDF, by master, and SDF
    cells that the netlist lacks.
Exits 1 if an input is missing or unparsed, a point is not in the netlist or the SDF, or a width is
missing.
"""
import argparse
import re
import sys
from collections import Counter

DOMAINS = {"clk_core": 0, "clk_link": 1, "clk_apb": 2}
# Cells without timing arcs, which need no SDF entry
NO_ARCS = re.compile(r"^sg13g2_(fill|decap|antenna|tiehi|tielo)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


def verilog_name(name):
    """Instance name as the netlist writes it: escaped unless a plain identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def read_points(path):
    points = []
    sinks = []
    trees = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "point" and len(words) == 8:
                points.append({"name": words[1], "domain": words[2], "inst": words[3].replace("\\", ""),
                               "pin": words[4], "master": words[5], "x": float(words[6]), "y": float(words[7])})
            elif words[0] == "sink" and len(words) == 5:
                sinks.append((words[1], words[2].replace("\\", ""), words[3], words[4]))
            elif words[0] == "tree":
                trees[words[1]] = line.strip()
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not points:
        fail(f"{path} names no point")
    return points, sinks, trees


def read_netlist(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(2).lstrip("\\")] = found.group(1)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def sdf_value(text):
    """Largest number of an SDF triple such as (0.1::0.2)."""
    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", text)]
    if not numbers:
        return None
    return max(numbers)


def read_sdf(path):
    cells = {}
    counts = Counter()
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                current = {"type": stripped.split('"')[1], "widths": {}}
            elif stripped.startswith("(INSTANCE"):
                name = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                if current is None:
                    fail(f"INSTANCE before CELLTYPE in {path}: {stripped}")
                if name:
                    cells[name] = current
            elif stripped.startswith("(IOPATH") or stripped.startswith("(COND"):
                counts["IOPATH"] += stripped.startswith("(IOPATH")
                counts["COND"] += stripped.startswith("(COND")
            elif stripped.startswith("(INTERCONNECT"):
                counts["INTERCONNECT"] += 1
            elif stripped.startswith("(WIDTH"):
                found = re.match(r"\(WIDTH \((posedge|negedge) (\S+)\) (\(.*\))\)$", stripped)
                if not found:
                    fail(f"unparsed WIDTH line in {path}: {stripped}")
                current["widths"][(found.group(1), found.group(2))] = sdf_value(found.group(3))
                counts["WIDTH"] += 1
            elif re.match(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM)\b", stripped):
                counts["other checks"] += 1
    if not cells:
        fail(f"no CELL read from {path}")
    return cells, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--points", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--svh", required=True)
    parser.add_argument("--cover", required=True)
    args = parser.parse_args()

    points, sinks, trees = read_points(args.points)
    instances = read_netlist(args.netlist)
    cells, counts = read_sdf(args.sdf)

    # Cover of the netlist by the SDF
    missing = Counter()
    for name, master in instances.items():
        if name not in cells and not NO_ARCS.match(master):
            missing[master] += 1
    extra = [name for name in cells if name not in instances]
    lines = [f"# SDF cover of {args.netlist} by {args.sdf}, written by tests/timed/sdf_points.py",
             f"netlist instances {len(instances)}",
             f"sdf cells {len(cells)}",
             f"instances without a cell entry, cells without arcs aside {sum(missing.values())}"]
    for master, count in sorted(missing.items()):
        lines.append(f"  missing {master} {count}")
    lines.append(f"sdf cells not in the netlist {len(extra)}")
    for name in extra[:20]:
        lines.append(f"  extra {name}")
    for kind in ("IOPATH", "COND", "INTERCONNECT", "WIDTH", "other checks"):
        lines.append(f"sdf {kind} rows {counts[kind]}")
    for domain in sorted(trees):
        lines.append(trees[domain])

    # Minimum widths of each tree's sinks
    tree_high = {}
    tree_low = {}
    for domain, inst, pin, master in sinks:
        cell = cells.get(inst)
        if cell is None:
            fail(f"sink {inst} of {domain} has no SDF entry")
        high = cell["widths"].get(("posedge", pin))
        low = cell["widths"].get(("negedge", pin))
        if high is not None:
            tree_high[domain] = max(tree_high.get(domain, 0.0), high)
        if low is not None:
            tree_low[domain] = max(tree_low.get(domain, 0.0), low)

    # Points
    rows = []
    for point in points:
        if point["inst"] not in instances:
            fail(f"point {point['name']}: instance {point['inst']} is not in {args.netlist}")
        if point["inst"] not in cells:
            fail(f"point {point['name']}: instance {point['inst']} has no SDF entry")
        domain = point["domain"]
        if domain not in DOMAINS:
            fail(f"point {point['name']}: unknown domain {domain}")
        if point["pin"] == "X":
            high = tree_high.get(domain)
            low = tree_low.get(domain)
        else:
            widths = cells[point["inst"]]["widths"]
            high = widths.get(("posedge", point["pin"]))
            low = widths.get(("negedge", point["pin"]))
        if high is None or low is None:
            fail(f"point {point['name']}: no WIDTH check of {point['inst']}/{point['pin']} in the SDF")
        rows.append((point, high, low))
        lines.append(f"point {point['name']} {point['inst']}/{point['pin']} {point['master']} "
                     f"x {point['x']:.2f} um min_high {high:.4f} ns min_low {low:.4f} ns")

    with open(args.cover, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    count = len(rows)
    text = [f"// Generated by tests/timed/sdf_points.py from {args.points} and {args.sdf}; not kept",
            f"localparam int POINTS = {count};",
            f"wire [{count - 1}:0] point_signal;"]
    for index, (point, _, _) in enumerate(rows):
        text.append(f"assign point_signal[{index}] = dut.{verilog_name(point['inst'])}.{point['pin']};")
    # Functions rather than array parameters, which not every simulator takes
    for function, kind, values in (
            ("point_name", "string", [f'"{point["name"]}"' for point, _, _ in rows]),
            ("point_domain", "int", [str(DOMAINS[point["domain"]]) for point, _, _ in rows]),
            ("point_min_high", "real", [f"{high:.4f}" for _, high, _ in rows]),
            ("point_min_low", "real", [f"{low:.4f}" for _, _, low in rows])):
        text.append(f"function automatic {kind} {function}(input int p);")
        text.append("    case (p)")
        for index, value in enumerate(values):
            text.append(f"        {index}: return {value};")
        default = '""' if kind == "string" else "0"
        text.append(f"        default: return {default};")
        text.append("    endcase")
        text.append("endfunction")
    with open(args.svh, "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
