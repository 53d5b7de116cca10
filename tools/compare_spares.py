#!/usr/bin/env python3
"""Compare the spare cells of two netlists: same instances, masters and pin connections.

Usage: compare_spares.py NETLIST_A NETLIST_B [--prefix spare_]

Serves to hold the netlist of tools/add_spares_netlist.py to a layout's netlist (make placed-netlist),
whose islands stage 5_1 made. Unconnected pins count as absent. Exit 1 on any difference.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flatnet  # noqa: E402


def spares(path, prefix):
    netlist = flatnet.Netlist(path)
    return {name: (inst.master, {pin: net for pin, net in inst.pins if net is not None})
            for name, inst in netlist.instances.items() if name.startswith(prefix)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()
    try:
        a, b = spares(args.a, args.prefix), spares(args.b, args.prefix)
    except flatnet.NetlistError as error:
        sys.exit(str(error))
    if not a or not b:
        sys.exit(f"no instance named {args.prefix}* in {args.a if not a else args.b}")
    differ = 0
    for name in sorted(set(a) | set(b)):
        if a.get(name) != b.get(name):
            differ += 1
            if differ <= 10:
                print(f"{name}: {a.get(name)} | {b.get(name)}")
    print(f"{len(a)} and {len(b)} spare cells, {differ} differ")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
