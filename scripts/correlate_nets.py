#!/usr/bin/env python3
"""Worst setup paths stage by stage under several files of parasitics, against one of them.

Reads reports of scripts/correlate_paths.tcl (the same endpoints timed with different parasitics)
and each report's SPEF file. For every endpoint it gives, for each run less the reference run
(normally sign-off's parasitics): the slack, the launch clock arrival, the data path delay, the
capture clock arrival, the CRPR credit, the setup time, and the sums of cell and wire delays on
the data path; and the slack of each run less the next in the order given, the terms of the
difference when each run changes one thing. With --stages it lists the data path stage by stage:
cell delay and wire delay, and from the SPEF files the net's capacitance (coupling included, as
the timer grounds it), its coupling part, and the resistance and Elmore delay from the driver to
the load pin on the path (over the tree of least resistance; a net with loops reads as that tree).

Delays are in ps, capacitance in fF, resistance in ohms. Fails on a missing file, an unparsed path
line, a path without its sections, an endpoint missing from a report, and paths that pass other
pins under two runs (then the runs do not compare the same path).
"""
import argparse
import heapq
import os
import re
import sys

POINT = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(?:[\^v]\s+)?(.+?)\s*$")


def fail(message):
    print(f"correlate_nets: {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(path):
    """Paths of a report of scripts/correlate_paths.tcl: {(mode, rank): path}."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    blocks = {}
    key = None
    lines = []
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("### "):
                if key:
                    blocks[key] = parse_path(path, key, lines)
                fields = line.split(None, 3)
                if len(fields) != 4:
                    fail(f"{path}: unparsed line: {line}")
                key = (fields[1], int(fields[2]), fields[3])
                lines = []
            elif key:
                lines.append(line)
    if key:
        blocks[key] = parse_path(path, key, lines)
    if not blocks:
        fail(f"{path}: no paths")
    return {(mode, rank): (end, data) for (mode, rank, end), data in blocks.items()}


def parse_path(path, key, lines):
    """The worst of the paths to one endpoint (report_checks gives one a path group)."""
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"{path}: {key[2]}: no path")
    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(parse_one_path(path, key, lines[first:last]))
    return min(paths, key=lambda one: one["figures"]["slack"])


def parse_one_path(path, key, lines):
    """One path: launch points, capture points and the figures below them, in ps and fF."""
    startpoint = lines[0].split()[1]
    section = None
    launch = []
    capture = []
    figures = {}
    net = None
    for line in lines:
        text = line.strip()
        if text.startswith("---") or not text:
            continue
        if section is None:
            if text.startswith("Cap") and "Description" in text:
                section = launch
            continue
        if section == "end":
            if text.endswith("(MET)") or text.endswith("(VIOLATED)"):
                figures["slack"] = float(text.split()[0]) * 1000
            continue
        if text.endswith("data arrival time"):
            figures["arrival"] = float(text.split()[0]) * 1000
            section = capture
            continue
        if text.endswith("data required time"):
            figures["required"] = float(text.split()[0]) * 1000
            section = "end"
            continue
        match = NET.match(line)
        if match:
            net = match.group(1)
            continue
        match = POINT.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            pin = match.group(3)
            point = {"pin": pin, "cell": match.group(4), "edge": match.group(2),
                     "delay": numbers[-2] * 1000, "time": numbers[-1] * 1000, "slew": numbers[-3] * 1000,
                     "cap": numbers[0] * 1000 if len(numbers) == 4 else None, "net": net}
            section.append(point)
            net = None
            continue
        match = VALUE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            label = match.group(2)
            if label == "clock source latency" or re.fullmatch(r"clock \S+ \((rise|fall) edge\)", label):
                continue
            if label == "input external delay":
                section.append({"pin": "input external delay", "cell": "", "edge": "", "delay": numbers[0] * 1000,
                                "time": numbers[1] * 1000, "slew": None, "cap": None, "net": None})
                continue
            if section is capture and label in ("clock uncertainty", "clock reconvergence pessimism",
                                                "library setup time", "output external delay",
                                                "library recovery time", "clock gating setup time", "max_delay"):
                figures[label] = numbers[0] * 1000
                continue
            fail(f"{path}: {key[2]}: unparsed line: {line}")
        else:
            fail(f"{path}: {key[2]}: unparsed line: {line}")
    for name in ("arrival", "required", "slack"):
        if name not in figures:
            fail(f"{path}: {key[2]}: no {name}")
    # A path under set_max_delay has no capture clock
    if not launch:
        fail(f"{path}: {key[2]}: no launch points")
    # Launch clock: the points up to the startpoint's clock pin, or up to the input external delay
    split = None
    instance = startpoint
    for index, point in enumerate(launch):
        if point["pin"] == "input external delay":
            split = index + 1
            break
        if point["pin"].rsplit("/", 1)[0] == instance and "/" in point["pin"]:
            split = index + 1
            break
    if split is None:
        fail(f"{path}: {key[2]}: no clock pin of {startpoint} on the path")
    return {"startpoint": startpoint, "launch_clock": launch[:split], "data": launch[split:],
            "capture": capture, "figures": figures}


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """For the nets in wanted: resistors, capacitances and the C_UNIT of a SPEF file."""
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
                fields = text.split()
                if fields[2] != "PF":
                    fail(f"{path}: capacitance unit {fields[2]}, not PF")
                scale = float(fields[1])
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
                fields = text.split()
                name = names.get(fields[1], unescape(fields[1]))
                current = None
                if name in wanted:
                    current = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0,
                               "node_cap": {}, "resistors": [], "couplings": []}
                    nets[name] = current
                section = None
                continue
            if current is None:
                continue
            if text in ("*CONN", "*CAP", "*RES", "*END"):
                section = text
                if text == "*END":
                    current = None
                continue
            fields = text.split()
            if section == "*CAP" and len(fields) == 3:
                node = resolve(fields[1], names)
                current["ground"] += float(fields[2])
                current["node_cap"][node] = current["node_cap"].get(node, 0.0) + float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                # The timer grounds a coupling at the node of this net, which either node may be
                current["coupling"] += float(fields[3])
                current["couplings"].append((resolve(fields[1], names), resolve(fields[2], names),
                                             float(fields[3])))
            elif section == "*RES" and len(fields) == 4:
                current["resistors"].append((resolve(fields[1], names), resolve(fields[2], names),
                                             float(fields[3])))
            elif section in ("*CAP", "*RES") and fields:
                fail(f"{path}: unparsed line: {text}")
    if scale is None:
        fail(f"{path}: no C_UNIT line")
    for name, net in nets.items():
        own = set()
        for first, second, _ohms in net["resistors"]:
            own.update((first, second))
        for first, second, farads in net["couplings"]:
            node = first if first in own or not second in own else second
            net["node_cap"][node] = net["node_cap"].get(node, 0.0) + farads
        for name in ("total", "ground", "coupling"):
            net[name] *= scale * 1000
        net["node_cap"] = {node: value * scale * 1000 for node, value in net["node_cap"].items()}
    return nets


def resolve(node, names):
    """A SPEF node (*12:A, *12:3, *12) as a name: instance/pin, net:node or port."""
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        return names.get(head, unescape(head)) + ":" + tail
    return names.get(node, unescape(node))


def spef_pin(pin):
    """A timer's pin name as the SPEF files name it: instance:pin, or the port."""
    if "/" in pin:
        instance, name = pin.rsplit("/", 1)
        return instance + ":" + name
    return pin


def wire(net, driver, load):
    """Resistance and Elmore delay (ps) from the driver's pin to the load's pin of one net."""
    graph = {}
    for first, second, ohms in net["resistors"]:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    if driver not in graph or load not in graph:
        return None, None
    # Tree of least resistance from the driver; Elmore over it (the nets here are trees)
    distance = {driver: 0.0}
    parent = {driver: None}
    queue = [(0.0, driver)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance[node]:
            continue
        for other, step in graph[node]:
            if other not in distance or ohms + step < distance[other]:
                distance[other] = ohms + step
                parent[other] = (node, step)
                heapq.heappush(queue, (ohms + step, other))
    if load not in distance:
        return None, None
    children = {}
    for node, link in parent.items():
        if link:
            children.setdefault(link[0], []).append(node)
    downstream = {}

    def below(node):
        stack = [node]
        order = []
        while stack:
            current = stack.pop()
            order.append(current)
            stack.extend(children.get(current, []))
        for current in reversed(order):
            downstream[current] = net["node_cap"].get(current, 0.0) + sum(
                downstream[child] for child in children.get(current, []))

    below(driver)
    delay = 0.0
    node = load
    while parent[node]:
        up, ohms = parent[node]
        delay += ohms * downstream[node]
        node = up
    # ohms times fF is fs
    return distance[load], delay / 1000


def stages(points):
    """Data path stages: (driver point, load point) pairs, the driver's cell arc before the net."""
    result = []
    for index in range(1, len(points)):
        if points[index]["cap"] is None and points[index]["net"]:
            result.append((points[index - 1], points[index]))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", nargs=3, action="append", metavar=("TAG", "REPORT", "SPEF"), required=True,
                        help="a run: its name, its report of scripts/correlate_paths.tcl and its SPEF")
    parser.add_argument("--against", required=True, help="name of the reference run")
    parser.add_argument("--modes", default="func,shift", help="modes to list")
    parser.add_argument("--stages", action="store_true", help="list each path's data path stage by stage")
    parser.add_argument("--report", help="file for the listing")
    args = parser.parse_args()

    runs = {}
    order = []
    for tag, report, spef in args.run:
        runs[tag] = {"paths": read_paths(report), "spef": spef}
        order.append(tag)
    if args.against not in runs:
        fail(f"no run {args.against}")
    reference = runs[args.against]["paths"]
    modes = args.modes.split(",")
    keys = sorted(key for key in reference if key[0] in modes)
    if not keys:
        fail(f"no paths of modes {args.modes}")

    # Same path under every run: same pins in the same order
    for key in keys:
        end, base = reference[key]
        pins = [point["pin"] for point in base["data"]]
        for tag in order:
            if key not in runs[tag]["paths"]:
                fail(f"run {tag}: no path to {end}")
            other_end, other = runs[tag]["paths"][key]
            if other_end != end:
                fail(f"run {tag}: rank {key} is {other_end}, not {end}")
            other_pins = [point["pin"] for point in other["data"]]
            if other_pins != pins:
                fail(f"run {tag}: the path to {end} passes other pins than under {args.against}")

    wanted = set()
    for key in keys:
        for tag in order:
            for driver, load in stages(runs[tag]["paths"][key][1]["data"]):
                wanted.add(load["net"])
    for tag in order:
        runs[tag]["nets"] = read_spef(runs[tag]["spef"], wanted)

    others = [tag for tag in order if tag != args.against]
    width = max(len(tag) for tag in order) + 5
    lines = [f"Worst setup paths under {', '.join(order)}; each run less {args.against}; ps, fF, ohm"]
    # Slack of each run less the next, in the order given: the terms of the difference, one setting
    # changed at a time
    lines.append("")
    lines.append("Slack terms, each run less the next in the order of --run, ps:")
    steps = [f"{order[index]} less {order[index + 1]}" for index in range(len(order) - 1)]
    lines.append(f"  {'path':<10} " + " ".join(f"{step:>{len(step)}}" for step in steps)
                 + f" {'total':>7}  endpoint")
    for key in keys:
        slacks = [runs[tag]["paths"][key][1]["figures"]["slack"] for tag in order]
        cells = [f"{slacks[index] - slacks[index + 1]:>+{len(steps[index])}.1f}" for index in range(len(steps))]
        lines.append(f"  {key[0] + ' ' + str(key[1]):<10} " + " ".join(cells)
                     + f" {slacks[0] - slacks[-1]:+7.1f}  {reference[key][0]}")
    for key in keys:
        end, base = reference[key]
        lines.append("")
        lines.append(f"{key[0]} {key[1]}: {end} from {base['startpoint']}")
        lines.append(f"  {'run':<{width}} {'slack':>8} {'launch':>8} {'data':>8} {'capture':>8} {'crpr':>8} {'setup':>8}"
                     f" {'cells':>8} {'wires':>8}")
        for tag in order:
            path = runs[tag]["paths"][key][1]
            figures = sums(path)
            if tag == args.against:
                lines.append(f"  {tag:<{width}} " + " ".join(f"{figures[name]:8.1f}" for name in FIGURES))
            else:
                against = sums(base)
                lines.append(f"  {tag + ' less':<{width}} " + " ".join(
                    f"{figures[name] - against[name]:+8.1f}" for name in FIGURES))
        if not args.stages:
            continue
        lines.append(f"  data path stage by stage: cell and wire delay of {args.against}, then each run less it;"
                     f" then each run's net C (coupling included), coupling C, and R and Elmore delay from the"
                     f" driver to the load pin on the path")
        header = f"    {'net':<34} {'cell':>6} {'wire':>6}"
        for tag in others:
            header += f" | {tag:>{len(tag)}} {'cell':>6} {'wire':>6}"
        header += " | " + " ".join(f"{'C ' + tag:>{len(tag) + 7}} {'Cc':>6} {'R':>7} {'Elm':>6}" for tag in order)
        lines.append(header)
        base_stages = stages(base["data"])
        for index, (driver, load) in enumerate(base_stages):
            row = f"    {load['net'][:34]:<34} {driver['delay']:6.1f} {load['delay']:6.1f}"
            for tag in others:
                other_driver, other_load = stages(runs[tag]["paths"][key][1]["data"])[index]
                row += (f" | {'':>{len(tag)}} {other_driver['delay'] - driver['delay']:+6.1f}"
                        f" {other_load['delay'] - load['delay']:+6.1f}")
            cells = []
            for tag in order:
                size = len(tag) + 7
                net = runs[tag]["nets"].get(load["net"])
                if net is None:
                    fail(f"run {tag}: net {load['net']} not in {runs[tag]['spef']}")
                ohms, elmore = wire(net, spef_pin(driver["pin"]), spef_pin(load["pin"]))
                if ohms is None:
                    cells.append(f"{net['total']:{size}.2f} {net['coupling']:6.2f} {'-':>7} {'-':>6}")
                else:
                    cells.append(f"{net['total']:{size}.2f} {net['coupling']:6.2f} {ohms:7.1f} {elmore:6.2f}")
            row += " | " + " ".join(cells)
            lines.append(row)
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")


FIGURES = ("slack", "launch", "data", "capture", "crpr", "setup", "cells", "wires")


def sums(path):
    """Slack and its parts in ps: launch clock, data path, capture clock, CRPR credit, setup time."""
    launch = path["launch_clock"][-1]["time"]
    data = path["figures"]["arrival"] - launch
    capture = path["capture"][-1]["time"] if path["capture"] else 0.0
    cells = 0.0
    wires = 0.0
    for driver, load in stages(path["data"]):
        cells += driver["delay"]
        wires += load["delay"]
    figures = path["figures"]
    return {"slack": figures["slack"], "launch": launch, "data": data, "capture": capture,
            "crpr": figures.get("clock reconvergence pessimism", 0.0),
            "setup": -figures.get("library setup time", figures.get("library recovery time", 0.0)),
            "cells": cells, "wires": wires}


if __name__ == "__main__":
    main()
