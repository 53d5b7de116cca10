#!/usr/bin/env python3
"""A SPEF file whose nets keep their resistors but take another file's capacitance, net by net.

Writes a copy of the first file in which every capacitance of a net (to ground and coupling, as the
timer grounds both) is scaled so that the net's capacitance is that of the same net in the second
file; resistors, nodes and names stay. Timed against the first file, the copy gives the part of a
slack difference that the nets' capacitance carries; timed against the second, the part that their
resistance and its distribution carry. For the correlation record (runs/correlation.rst).

Both files must have the same C_UNIT. Fails on a missing file, a net of the first file that the
second lacks, a net without capacitance in the first file but with some in the second, and an
unparsed line.
"""
import argparse
import os
import sys


def fail(message):
    print(f"correlate_spef_scale: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def net_capacitance(path):
    """C_UNIT and each net's capacitance (sum of its *CAP lines, in the file's units), by net name."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = {}
    nets = {}
    unit = None
    current = None
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                unit = text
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
    if unit is None:
        fail(f"{path}: no C_UNIT line")
    if not nets:
        fail(f"{path}: no nets")
    return unit, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="SPEF file whose resistors are kept, for example the flow's")
    parser.add_argument("second", help="SPEF file whose net capacitance is taken, for example sign-off's")
    parser.add_argument("output", help="SPEF file to write")
    args = parser.parse_args()

    unit, first = net_capacitance(args.first)
    second_unit, second = net_capacitance(args.second)
    if unit != second_unit:
        fail(f"C_UNIT differs: {unit} against {second_unit}")
    factors = {}
    for name, capacitance in first.items():
        if name not in second:
            fail(f"net {name} of {args.first} not in {args.second}")
        if capacitance > 0:
            factors[name] = second[name] / capacitance
        elif second[name] > 0:
            fail(f"net {name} has no capacitance in {args.first} but {second[name]} in {args.second}")
        else:
            factors[name] = 1.0

    names = {}
    in_map = False
    factor = None
    section = None
    with open(args.first) as spef, open(args.output, "w") as out:
        for line in spef:
            text = line.strip()
            if text == "*NAME_MAP":
                in_map = True
            elif in_map and text.startswith("*") and text[1:2].isdigit():
                key, name = text.split(None, 1)
                names[key] = unescape(name)
            elif in_map and text:
                in_map = False
            if text.startswith("*DESIGN_FLOW"):
                out.write(line)
                out.write(f"// Written by scripts/correlate_spef_scale.py: {args.first} with each net's "
                          f"capacitance taken from {args.second}\n")
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                factor = factors[names.get(fields[1], unescape(fields[1]))]
                out.write(f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n")
                section = None
                continue
            if text in ("*CONN", "*CAP", "*RES", "*END"):
                section = text
                out.write(line)
                continue
            if section == "*CAP" and text:
                fields = text.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                out.write(" ".join(fields) + "\n")
                continue
            out.write(line)
    print(f"wrote {args.output}: {len(factors)} nets; capacitance {sum(first.values()):.3f} to "
          f"{sum(second[name] for name in factors):.3f} in the files' unit")


if __name__ == "__main__":
    main()
