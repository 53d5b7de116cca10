#!/usr/bin/env python3
"""Extra capacitance of one extraction over another, net by net, against the vias of each net.

Reads two SPEF files of one layout (for example the router's extraction and sign-off's) and the
layout's DEF. For each net whose capacitance in the second file lies in the band, it takes the
first file's capacitance less the second's, in fF, and the count of vias in the net's routing in the
DEF. Prints the median of that extra by via count and the least-squares line extra = a + b * vias.

Fails on a missing file, a DEF without a NETS section, a routing line it cannot read, or no net in
the band.
"""
import argparse
import os
import re
import statistics
import sys

from correlate_spef import read_spef


def fail(message):
    print(f"correlate_vias: {message}", file=sys.stderr)
    sys.exit(1)


# A routing point: ( x y ) or ( x y ext ), with * for a repeated coordinate
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def_vias(path):
    """Via count of each net of the DEF's NETS section, by net name without escapes."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    vias = {}
    in_nets = False
    seen_nets = False
    name = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                seen_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                vias[name] = 0
                words = words[2:]
            if name is None:
                fail(f"{path}:{number}: routing before a net name")
            # A routing element is ROUTED or NEW, a layer, points, then a via name or RECT, if any
            for start, word in enumerate(words):
                if word not in ("ROUTED", "NEW"):
                    continue
                rest = " ".join(words[start + 2:])
                points = POINT.findall(rest)
                if not points:
                    fail(f"{path}:{number}: unparsed routing: {line.strip()}")
                after = POINT.sub(" ", rest).split()
                if after and after[0] not in ("RECT", "NEW", ";", "+") and not after[0].startswith("("):
                    if after[0].lower().startswith(("via", "topvia")):
                        vias[name] += 1
    if not seen_nets:
        fail(f"{path}: no NETS section")
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="SPEF file, for example the router's extraction")
    parser.add_argument("second", help="SPEF file of the same layout, for example sign-off's")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--band", nargs=2, type=float, default=(0.5, 5.0), metavar=("LOW", "HIGH"),
                        help="band of the second file's net capacitance, fF (default 0.5 5)")
    args = parser.parse_args()

    first = read_spef(args.first)[0]
    second = read_spef(args.second)[0]
    vias = read_def_vias(args.def_file)
    low, high = args.band
    by_count = {}
    points = []
    for name, cap in second.items():
        plain = name.replace("\\", "")
        if name not in first or plain not in vias:
            continue
        cap_ff = cap * 1000.0
        if not low <= cap_ff < high:
            continue
        extra = (first[name] - cap) * 1000.0
        count = vias[plain]
        by_count.setdefault(min(count, 10), []).append(extra)
        points.append((count, extra))
    if not points:
        fail(f"no net of {low} to {high} fF in both files and the DEF")

    print(f"{args.first} less {args.second}, nets of {low} to {high} fF in the second: {len(points)}")
    print("  vias   nets  median extra fF")
    for count in sorted(by_count):
        label = f"{count}" if count < 10 else "10+"
        print(f"  {label:>4} {len(by_count[count]):>6}  {statistics.median(by_count[count]):+.3f}")
    mean_x = statistics.fmean(x for x, _ in points)
    mean_y = statistics.fmean(y for _, y in points)
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        fail("every net has the same via count; no line")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    offset = mean_y - slope * mean_x
    print(f"  least squares: extra = {offset:+.3f} fF + {slope:+.4f} fF a via")


if __name__ == "__main__":
    main()
