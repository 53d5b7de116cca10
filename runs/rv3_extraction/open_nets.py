"""Nets of a SPEF whose resistors do not join every pin of the net's *CONN list.

Experiment of runs/rv3_extraction.rst: it reads the SPEF that extract.tcl writes and lists each
net with a pin that no chain of resistors joins to the others, with the pins of each part.

Usage: python3 open_nets.py X.spef
"""

import sys


def find(parent, node):
    while parent.get(node, node) != node:
        node = parent[node]
    return node


def open_nets(path):
    names = {}
    found = []
    section = None
    net = None
    pins = []
    parent = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section == "*NAME_MAP" and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
            names[words[0]] = words[1]
            continue
        if words[0] in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*D_NET":
            net = names.get(words[1], words[1])
            pins = []
            parent = {}
            section = None
        elif words[0] == "*END":
            parts = {}
            for pin in pins:
                parts.setdefault(find(parent, pin), []).append(pin)
            if len(parts) > 1:
                found.append((net, list(parts.values())))
            net = None
        elif section == "*CONN" and words[0] in ("*I", "*P"):
            pins.append(words[1])
        elif section == "*RES" and len(words) >= 4:
            a = find(parent, words[1])
            b = find(parent, words[2])
            if a != b:
                parent[a] = b
    return found, names


def main():
    found, names = open_nets(sys.argv[1])
    print("%d nets with pins not joined by resistors" % len(found))
    for net, parts in found:
        text = []
        for part in parts:
            # Instance numbers of the pins, by their names in the name map
            text.append("[" + " ".join(names.get(p.split(":")[0], p.split(":")[0]) + ":" + p.split(":")[1]
                                       for p in part) + "]")
        print("  %s: %s" % (net, " ".join(text)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
