#!/usr/bin/env python3
"""Copy of a synthesized netlist with the spare-cell islands of release 1.2 added, as stage 5_1 adds
them to the layout (flow/5_1_spares.tcl).

Usage: add_spares_netlist.py NETLIST OUT [--mix FILE] [--islands FILE] [--settings FILE] [--lef FILE]

Defaults: flow/spare_mix.txt, flow/spare_islands.txt, flow/settings.tcl and the kit's standard-cell
LEF in $PDK_ROOT. The names, ties and clocks follow stage 5_1:
  - island spare_iNN holds the mix's logic part, and a register island the register part too;
  - instances spare_iNN_<cell without sg13g2_>_<k>, k from 0 within the island for each cell;
  - each tie-low cell drives the net spare_iNN_lo_<k>; the instances are taken in Tcl's
    'lsort -dictionary' order and their input pins in the LEF's order, at most spare_tie_fanout
    pins a tie; the tie-high cell drives spare_iNN_hi, which has no load;
  - the island gate's CLK is on the net that all register groups' gates (group_clock_gate) share,
    its GCLK drives spare_iNN_gclk, the CLK of the island's flops; GATE and SCE are tied low;
  - outputs stay open.
The script fails if an island or mix line cannot be read, a name exists, the groups' gates hang on
other than one clock net, or the ties are too few for the inputs.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flatnet  # noqa: E402


def tcl_settings(path, names):
    """Values of 'set NAME VALUE' lines of a Tcl settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"{path}: no setting {', '.join(missing)}")
    return values


def read_mix(path):
    mix = {"logic": [], "register": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 4 or fields[0] not in mix or not fields[3].isdigit():
                sys.exit(f"{path}: unreadable line '{line.rstrip()}'")
            mix[fields[0]].append((fields[2], int(fields[3])))
    return mix


def read_islands(path):
    islands = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("logic", "register"):
                sys.exit(f"{path}: unreadable line '{line.rstrip()}'")
            islands.append((fields[0], fields[1]))
    if not islands:
        sys.exit(f"{path}: no island")
    return islands


def lef_pins(path):
    """Signal pins of each LEF macro in the LEF's order: {macro: [(pin, direction, use)]}."""
    macros = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                macros[macro] = []
            elif fields[0] == "PIN" and macro is not None:
                pin = [fields[1], None, "SIGNAL"]
                macros[macro].append(pin)
            elif fields[0] == "DIRECTION" and pin is not None:
                pin[1] = fields[1].rstrip(";")
            elif fields[0] == "USE" and pin is not None:
                pin[2] = fields[1].rstrip(";")
            elif fields[0] == "END" and len(fields) > 1:
                if pin is not None and fields[1] == pin[0]:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    if not macros:
        sys.exit(f"{path}: no macro read")
    return {name: [tuple(p) for p in pins if p[2] not in ("POWER", "GROUND")] for name, pins in macros.items()}


def dictionary_key(name):
    """Sort key of Tcl's 'lsort -dictionary': digit runs compare as integers, letters without case
    first (case breaks ties)."""
    key = []
    for chunk in re.findall(r"\d+|\D+", name):
        if chunk.isdigit():
            key.append((0, int(chunk), ""))
        else:
            key.append((1, 0, chunk.lower()))
    return key, name


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--mix", default="flow/spare_mix.txt")
    parser.add_argument("--islands", default="flow/spare_islands.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()

    settings = tcl_settings(args.settings, ["spare_tie_fanout", "spare_tielo_cell", "spare_tielo_pin",
                                            "spare_tiehi_cell", "spare_tiehi_pin", "spare_flop_cell",
                                            "group_clock_gate"])
    fanout = int(settings["spare_tie_fanout"])
    tielo, tielo_pin = settings["spare_tielo_cell"], settings["spare_tielo_pin"]
    tiehi, tiehi_pin = settings["spare_tiehi_cell"], settings["spare_tiehi_pin"]
    flop_cell, gate_cell = settings["spare_flop_cell"], settings["group_clock_gate"]
    mix = read_mix(args.mix)
    islands = read_islands(args.islands)
    pins_of = lef_pins(args.lef)

    try:
        netlist = flatnet.Netlist(args.netlist)
    except flatnet.NetlistError as error:
        sys.exit(str(error))

    # The clock net of the register groups' gates, which the island gates join
    clock_nets = sorted({inst.net_of("CLK") for inst in netlist.instances.values()
                         if inst.master == gate_cell and inst.net_of("CLK") is not None})
    if len(clock_nets) != 1:
        sys.exit(f"{args.netlist}: the register groups' gates hang on {len(clock_nets)} clock nets "
                 f"({' '.join(clock_nets)}), one expected")
    core_clock = clock_nets[0]

    cells_added = 0
    try:
        for island, kind in islands:
            parts = ["logic", "register"] if kind == "register" else ["logic"]
            # Instances of the island, in mix order
            cells = []
            index = {}
            for part in parts:
                for cell, count in mix[part]:
                    if cell not in pins_of:
                        sys.exit(f"{args.lef}: no macro {cell}")
                    stem = cell[len("sg13g2_"):]
                    for _ in range(count):
                        k = index.get(stem, 0)
                        index[stem] = k + 1
                        cells.append((f"{island}_{stem}_{k}", cell))
            # Ties: tie-low cells in name order, each to at most 'fanout' input pins
            ties = []
            inputs = []
            connections = {}
            gate = None
            flops = []
            for name, cell in sorted(cells, key=lambda c: dictionary_key(c[0])):
                connections[name] = {pin: None for pin, _, _ in pins_of[cell]}
                if cell == tielo:
                    ties.append(name)
                    continue
                if cell == tiehi:
                    netlist.add_net(f"{island}_hi")
                    connections[name][tiehi_pin] = f"{island}_hi"
                    continue
                if cell == gate_cell:
                    gate = name
                elif cell == flop_cell:
                    flops.append(name)
                for pin, direction, use in pins_of[cell]:
                    if direction != "INPUT":
                        continue
                    if cell in (gate_cell, flop_cell) and pin == "CLK":
                        continue
                    inputs.append((name, pin))
            if len(inputs) > fanout * len(ties):
                sys.exit(f"island {island}: {len(inputs)} inputs for {len(ties)} ties of {fanout}")
            for k, tie in enumerate(ties):
                net = f"{island}_lo_{k}"
                netlist.add_net(net)
                connections[tie][tielo_pin] = net
                for name, pin in inputs[k * fanout:(k + 1) * fanout]:
                    connections[name][pin] = net
            if kind == "register":
                if gate is None or not flops:
                    sys.exit(f"island {island}: register island without gate or flops")
                gclk = f"{island}_gclk"
                netlist.add_net(gclk)
                connections[gate]["CLK"] = core_clock
                connections[gate]["GCLK"] = gclk
                for flop in flops:
                    connections[flop]["CLK"] = gclk
            # Instances in mix order, pins in the LEF's order
            for name, cell in cells:
                netlist.add_instance(cell, name, [[pin, connections[name][pin]] for pin, _, _ in pins_of[cell]])
                cells_added += 1
        netlist.write(args.out)
    except flatnet.NetlistError as error:
        sys.exit(str(error))
    print(f"{args.out}: {len(islands)} islands, {cells_added} spare cells added; island gates on {core_clock}")


if __name__ == "__main__":
    main()
