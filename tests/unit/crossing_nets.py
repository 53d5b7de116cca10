#!/usr/bin/env python3
"""Nets that cross between the north slice band and the logic band in a synthesized netlist."""

import argparse
import re
import sys

import networkx

# Named instances and ports are fixed in their band; thresh_rd_data is the register that ends
# the THRESH readback multiplexer. Everything not named here lies in the logic band.
NORTH_PREFIXES = ("gen_slice[", "thresh_rd_data[", "u_xdet.", "smp_o_valid$")
NORTH_PORTS = ("smp_o_data", "smp_o_valid", "smp_i_data", "smp_i_valid")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")
RESET_PINS = ("RESET_B",)

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"
INSTANCE_START = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
TOKEN = re.compile(IDENTIFIER)
PORT_DECLARATION = re.compile(r"^\s+(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def clean(name):
    # escaped identifiers keep their name without the backslash
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    ports = []
    instances = []
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        declaration = PORT_DECLARATION.match(line)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports.append(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.append("%s[%d]" % (name, bit))
            index += 1
            continue
        start = INSTANCE_START.match(line)
        if start and start.group(1) not in ("module", "input", "output", "wire", "assign"):
            master, name = start.groups()
            body = []
            index += 1
            while index < len(lines) and not lines[index].strip().startswith(");"):
                body.append(lines[index])
                index += 1
            text = " ".join(body)
            if PIN.sub("", text).replace(",", "").strip():
                raise SystemExit("crossing_nets: unparsed pins of %s: %s" % (name, PIN.sub("", text).strip()[:80]))
            pins = []
            for pin, expression in PIN.findall(text):
                for token in TOKEN.findall(expression):
                    if "'" in token:
                        continue
                    pins.append((pin, clean(token)))
            instances.append((master, clean(name), pins))
        elif line.strip().startswith("assign "):
            raise SystemExit("crossing_nets: assign statements are not handled: " + line.strip())
        index += 1

    # every instance ends in a line of its own; a count that differs means a missed instance
    endings = sum(1 for line in lines if line.strip() == ");")
    if endings != len(instances):
        raise SystemExit("crossing_nets: %d instances read, %d instance endings" % (len(instances), endings))
    return ports, instances


# Unnamed combinational cells may lie in either band
def side_of_instance(name, north_prefixes):
    if re.fullmatch(r"_\d+_", name):
        return None
    return "north" if name.startswith(north_prefixes) else "south"


def side_of_port(name):
    return "north" if name.split("[")[0] in NORTH_PORTS else "south"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, default=None)
    parser.add_argument("--list", default=None, help="write the cut nets here, one a line")
    parser.add_argument("--xdet-band", choices=("north", "south"), default="north",
                        help="band of u_xdet; the first floorplan had it in the logic band (south)")
    args = parser.parse_args()

    north_prefixes = NORTH_PREFIXES
    if args.xdet_band == "south":
        north_prefixes = tuple(prefix for prefix in NORTH_PREFIXES if prefix != "u_xdet.")

    ports, instances = read_netlist(args.netlist)
    if not ports or not instances:
        print("crossing_nets: no ports or no instances read from %s" % args.netlist)
        return 1

    # nets and their members; tie nets are left out, as layout gives every tie load its own cell
    members = {}
    clock_nets = set()
    reset_nets = set()
    tie_nets = set()
    fixed = {}
    for port in ports:
        members.setdefault(port, set()).add(("port", port))
        fixed[("port", port)] = side_of_port(port)
    for master, name, pins in instances:
        node = ("cell", name)
        side = side_of_instance(name, north_prefixes)
        if side is not None:
            fixed[node] = side
        for pin, net in pins:
            members.setdefault(net, set()).add(node)
            if pin in CLOCK_PINS:
                clock_nets.add(net)
            if pin in RESET_PINS:
                reset_nets.add(net)
            if master.startswith(TIE_MASTERS):
                tie_nets.add(net)

    north_seen = sum(1 for side in fixed.values() if side == "north")
    if north_seen == 0:
        print("crossing_nets: no instance or port of the north band found")
        return 1

    # The count is the fewest nets cut over every assignment of the unnamed cells, a maximum
    # flow in which each net is an edge of capacity 1 between its two halves. A placement that
    # keeps the named registers in their bands crosses at least this many nets.
    graph = networkx.DiGraph()
    source = ("side", "north")
    sink = ("side", "south")
    for net, nodes in members.items():
        if net in tie_nets or len(nodes) < 2:
            continue
        net_in = ("in", net)
        net_out = ("out", net)
        graph.add_edge(net_in, net_out, capacity=1)
        for node in nodes:
            node = {"north": source, "south": sink}.get(fixed.get(node), node)
            graph.add_edge(node, net_in)
            graph.add_edge(net_out, node)

    value, (north_part, south_part) = networkx.minimum_cut(graph, source, sink)
    cut = sorted(net for (kind, net) in north_part if kind == "in" and ("out", net) in south_part)
    if len(cut) != value:
        print("crossing_nets: cut of %d nets against a flow of %d" % (len(cut), value))
        return 1

    free_north = sum(1 for node in north_part if node[0] == "cell" and node not in fixed)
    free_total = sum(1 for master, name, pins in instances if side_of_instance(name, north_prefixes) is None)
    clocks = [net for net in cut if net in clock_nets]
    resets = [net for net in cut if net in reset_nets and net not in clock_nets]
    print("netlist %s, u_xdet in the %s band" % (args.netlist, args.xdet_band))
    print("instances %d, ports %d, nets %d, tie nets left out %d"
          % (len(instances), len(ports), len(members), len(tie_nets)))
    print("fixed north %d, free cells %d, of them north of the cut %d"
          % (north_seen, free_total, free_north))
    print("crossing nets %d (clock %d, reset %d, other %d)"
          % (len(cut), len(clocks), len(resets), len(cut) - len(clocks) - len(resets)))

    # cut nets by name group, for reading
    groups = {}
    for net in cut:
        group = re.sub(r"\[\d+\]", "[*]", net)
        if re.fullmatch(r"_\d+_", net):
            group = "unnamed"
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print("  %5d  %s" % (count, group))

    if args.list:
        with open(args.list, "w") as handle:
            for net in cut:
                handle.write(net + "\n")

    if args.limit is not None and len(cut) > args.limit:
        print("FAIL: %d crossing nets, limit %d" % (len(cut), args.limit))
        return 1
    if args.limit is not None:
        print("PASS: %d crossing nets, limit %d" % (len(cut), args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
