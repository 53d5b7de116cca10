#!/usr/bin/env python3
"""Two SPEF files of one layout side by side: resistance and capacitance in sum, and each net's
capacitance in the first against the second.

Figures are in the files' own units times their C_UNIT (capacitance, pF) and ohms (resistance).
Fails on a missing file, a file without nets, or nets that the two do not share.
"""
import argparse
import os
import statistics
import sys


def fail(message):
    print(f"correlate_spef: {message}", file=sys.stderr)
    sys.exit(1)


def read_spef(path):
    """Totals and each net's capacitance, by net name."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = {}
    nets = {}
    scale = None
    resistance = 0.0
    resistors = 0
    couplings = 0
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                fields = text.split()
                scale = float(fields[1])
                if fields[2] != "PF":
                    fail(f"{path}: capacitance unit {fields[2]}, not PF")
                continue
            if text == "*NAME_MAP":
                in_map = True
                continue
            if in_map:
                if text.startswith("*") and text[1:2].isdigit():
                    key, name = text.split(None, 1)
                    names[key] = name
                    continue
                if not text:
                    continue
                in_map = False
            if text.startswith("*D_NET"):
                fields = text.split()
                nets[names.get(fields[1], fields[1])] = float(fields[2])
                section = None
                continue
            if text in ("*CONN", "*CAP", "*RES", "*END"):
                section = text
                continue
            if section == "*RES" and text:
                resistance += float(text.split()[-1])
                resistors += 1
            elif section == "*CAP" and len(text.split()) == 4:
                couplings += 1
    if scale is None:
        fail(f"{path}: no C_UNIT line")
    if not nets:
        fail(f"{path}: no nets")
    nets = {name: value * scale for name, value in nets.items()}
    return nets, resistance, resistors, couplings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="SPEF file, for example the flow's")
    parser.add_argument("second", help="SPEF file of the same layout, for example sign-off's")
    args = parser.parse_args()

    first = read_spef(args.first)
    second = read_spef(args.second)
    for path, (nets, resistance, resistors, couplings) in ((args.first, first), (args.second, second)):
        print(f"{path}: {len(nets)} nets, capacitance {sum(nets.values()):.3f} pF, "
              f"resistance {resistance / 1e6:.3f} Mohm in {resistors} resistors, {couplings} couplings")

    # Nets of at least 1 fF in the second file, by their capacitance there
    shared = [name for name in first[0] if name in second[0] and second[0][name] >= 0.001]
    if not shared:
        fail("the two files share no net of 1 fF or more")
    bands = (("all nets of 1 fF or more", 0.001, None), ("1 to 5 fF", 0.001, 0.005),
             ("5 to 20 fF", 0.005, 0.020), ("over 20 fF", 0.020, None))
    print("net capacitance, first file over second")
    for label, low, high in bands:
        names = [name for name in shared if second[0][name] >= low and (high is None or second[0][name] < high)]
        if not names:
            fail(f"no net in the band {label}")
        ratios = [first[0][name] / second[0][name] for name in names]
        total = sum(first[0][name] for name in names) / sum(second[0][name] for name in names)
        print(f"  {label}: {len(names)} nets, median {statistics.median(ratios):.3f}, "
              f"sum {total:.3f}")


if __name__ == "__main__":
    main()
