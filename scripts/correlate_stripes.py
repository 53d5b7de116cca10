#!/usr/bin/env python3
"""Nets of the most extra capacitance in one SPEF file against another, and their wire beside the
power stripes of one layer.

For every net of the second file with at least --min-cap fF, the first file's capacitance over the
second's; for the --top nets of the largest excess in fF, and for all those nets, the length of
their wire on --layer that runs parallel to a stripe of a special net on that layer with its centre
line within --reach um of the stripe's edge (from the layout's DEF). For the correlation record
(runs/correlation.rst): where the flow's extraction reads more capacitance than sign-off's.

Capacitance is in fF (the files' C_UNIT applied), lengths in um. Fails on a missing file, a DEF
without units, nets or stripes on the layer, and an unparsed SPEF capacitance line.
"""
import argparse
import bisect
import os
import re
import statistics
import sys

# A routed segment: layer, optional width, optional shape, two points ("*" repeats a coordinate)
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+\s+)?(?:\+\s+SHAPE\s+\S+\s+)?"
                     r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"correlate_stripes: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def net_capacitance(path):
    """Each net's capacitance in fF (sum of its *CAP lines times C_UNIT), by net name."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = {}
    nets = {}
    scale = None
    current = None
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                scale = float(text.split()[1])
                continue
            if text == "*NAME_MAP":
                in_map = True
                continue
            if in_map:
                if text.startswith("*") and text[1:2].isdigit():
                    key, name = text.split(None, 1)
                    names[key] = unescape(name)
                    continue
                if not text:
                    continue
                in_map = False
            if text.startswith("*D_NET"):
                current = names.get(text.split()[1], unescape(text.split()[1]))
                nets[current] = 0.0
                section = None
                continue
            if text in ("*CONN", "*CAP", "*RES", "*END"):
                section = text
                continue
            if section == "*CAP" and text:
                fields = text.split()
                if len(fields) not in (3, 4):
                    fail(f"{path}: unparsed line: {text}")
                nets[current] += float(fields[-1])
    if scale is None:
        fail(f"{path}: no C_UNIT line")
    return {name: value * scale * 1000 for name, value in nets.items()}


def read_def(path, layer):
    """Segments of regular nets on the layer, by net, and stripes of special nets on it, in DEF units."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    units = None
    section = None
    net = None
    segments = {}
    stripes = []
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("SPECIALNETS"):
                section = "special"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
            if section is None:
                continue
            match = re.match(r"-\s+(\S+)", text)
            if match:
                net = unescape(match.group(1))
            for found in SEGMENT.finditer(text):
                name, width, x1, y1, x2, y2 = found.groups()
                if name != layer:
                    continue
                x1 = int(x1)
                y1 = int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if section == "special":
                    if width and int(width) > 0:
                        stripes.append((x1, y1, x2, y2, int(width)))
                else:
                    segments.setdefault(net, []).append((x1, y1, x2, y2))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE line")
    if not segments:
        fail(f"{path}: no wires of regular nets on {layer}")
    if not stripes:
        fail(f"{path}: no stripes of special nets on {layer}")
    return units, segments, stripes


def index_stripes(stripes):
    """Stripes by direction, sorted by the coordinate across them: {horizontal: (places, entries)}."""
    index = {}
    for horizontal in (True, False):
        entries = []
        for x1, y1, x2, y2, width in stripes:
            if horizontal and y1 == y2 and x1 != x2:
                entries.append((y1, min(x1, x2), max(x1, x2), width))
            elif not horizontal and x1 == x2 and y1 != y2:
                entries.append((x1, min(y1, y2), max(y1, y2), width))
        entries.sort()
        index[horizontal] = ([entry[0] for entry in entries], entries,
                             max((entry[3] for entry in entries), default=0))
    return index


def beside(segments, index, reach):
    """Length of the segments parallel to a stripe, centre line within reach of its edge (DEF units)."""
    length = 0
    for x1, y1, x2, y2 in segments:
        horizontal = y1 == y2
        if horizontal == (x1 == x2):
            continue
        if horizontal:
            low, high, place = min(x1, x2), max(x1, x2), y1
        else:
            low, high, place = min(y1, y2), max(y1, y2), x1
        places, entries, widest = index[horizontal]
        first = bisect.bisect_left(places, place - reach - widest / 2)
        last = bisect.bisect_right(places, place + reach + widest / 2)
        best = 0
        for splace, slow, shigh, width in entries[first:last]:
            if abs(place - splace) - width / 2 > reach or shigh <= low or slow >= high:
                continue
            best = max(best, min(high, shigh) - max(low, slow))
        length += best
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="SPEF file, for example the flow's")
    parser.add_argument("second", help="SPEF file of the same layout, for example sign-off's")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout")
    parser.add_argument("--layer", default="Metal5", help="layer of the wires and stripes")
    parser.add_argument("--reach", type=float, default=1.0, help="um from the stripe's edge")
    parser.add_argument("--min-cap", type=float, default=20.0, help="fF in the second file")
    parser.add_argument("--top", type=int, default=100, help="nets of the largest excess")
    parser.add_argument("--list", type=int, default=10, help="of these, nets to list")
    parser.add_argument("--near", type=float, default=20.0, help="um beside a stripe that counts as near")
    args = parser.parse_args()

    first = net_capacitance(args.first)
    second = net_capacitance(args.second)
    units, segments, stripes = read_def(args.layout, args.layer)
    reach = args.reach * units
    names = [name for name, value in second.items() if value >= args.min_cap and name in first]
    if not names:
        fail(f"no net of {args.min_cap} fF or more in both files")
    ranked = sorted(names, key=lambda name: first[name] - second[name], reverse=True)
    index = index_stripes(stripes)
    near = {name: beside(segments.get(name, []), index, reach) / units for name in names}
    total = {name: sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in segments.get(name, [])) / units
             for name in names}

    print(f"{args.first} against {args.second}: {len(names)} nets of {args.min_cap} fF or more;"
          f" wire on {args.layer} within {args.reach} um of a stripe's edge ({len(stripes)} stripes)")
    print(f"  {args.list} of the {args.top} nets of the largest excess:")
    print(f"  {'net':<24} {'first':>8} {'second':>8} {'excess':>8} {'ratio':>6} {'beside':>8} {'on layer':>8}")
    for name in ranked[:args.list]:
        print(f"  {name:<24} {first[name]:8.2f} {second[name]:8.2f} {first[name] - second[name]:+8.2f}"
              f" {first[name] / second[name]:6.2f} {near[name]:8.1f} {total[name]:8.1f}")
    top = ranked[:args.top]
    print(f"  of the {len(top)} nets of the largest excess, {sum(1 for name in top if near[name] >= args.near)}"
          f" run {args.near} um or more beside a stripe")
    close = [name for name in names if near[name] >= args.near]
    apart = [name for name in names if near[name] == 0]
    for label, group in (("beside a stripe", close), ("none beside", apart)):
        if not group:
            print(f"  nets {label}: none")
            continue
        ratios = [first[name] / second[name] for name in group]
        print(f"  nets {label} ({args.near} um or more, or none): {len(group)} of {len(names)},"
              f" ratio median {statistics.median(ratios):.3f}, sum"
              f" {sum(first[name] for name in group) / sum(second[name] for name in group):.3f}")


if __name__ == "__main__":
    main()
