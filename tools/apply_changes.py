#!/usr/bin/env python3
"""Copy of a flat netlist with a metal-only change list applied.

Usage: apply_changes.py NETLIST CHANGES OUT [--lib LIBERTY]... [--spare-prefix spare_]
                        [--no-net-check] [--layout-pins FILE]

A change list has one edit a line; '#' starts a comment. Names are written without Verilog's
escape (u_regs.edge_count[31], not \\u_regs.edge_count[31] ).

    net NAME                     create the net NAME, which must not exist
    disconnect INSTANCE PIN NET  take PIN of INSTANCE off NET; the pin must be on NET
    connect INSTANCE PIN NET     put PIN of INSTANCE on NET; the pin must be free at that point

The script fails, and writes nothing, on an edit that names a missing instance, pin or net, on a
disconnect of a pin that is on another net than the edit names, on a connect to a pin that is
still connected (a pin would be on two nets), on an output pin of a cell
that is no spare cell (only input pins of the existing cells may move), on an unreadable line, and,
after the last edit, on an input pin that an edit left free, a net with more than one driver, or a
created net without a driver or without a load. The Liberty files give each cell's pins and their
directions; by default the kit's slow-corner standard-cell Liberty in $PDK_ROOT.

--no-net-check takes a disconnect's pin off whatever net it is on, and lists each pin whose net is
not the one named. It serves a layout's netlist, where buffers and repair have put some pins on
other nets than the synthesized netlist's: each listed pin has to be checked by hand.
--layout-pins FILE names the pins that a layout swapped, one a line: INSTANCE PIN LAYOUT_PIN; an
edit of INSTANCE PIN then acts on LAYOUT_PIN.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flatnet  # noqa: E402

DEFAULT_LIB = os.path.join(os.environ.get("PDK_ROOT", ""),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def read_changes(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            arity = {"net": 2, "disconnect": 4, "connect": 4}
            if fields[0] not in arity or len(fields) != arity[fields[0]]:
                raise flatnet.NetlistError(f"{path}:{number}: unreadable edit '{line.rstrip()}'")
            edits.append((number, fields))
    if not edits:
        raise flatnet.NetlistError(f"{path}: no edit")
    return edits


def read_layout_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise flatnet.NetlistError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            pins[(fields[0], fields[1])] = fields[2]
    return pins


def apply(netlist, edits, directions, spare_prefix, source, net_check=True, layout_pins=None):
    """Apply the edits in order; return the counts of each kind and the disconnected pins that were
    on another net than the edit names (net_check off)."""
    counts = {"net": 0, "disconnect": 0, "connect": 0}
    other_nets = []
    freed = set()
    created = []

    def instance_pin(number, name, pin):
        inst = netlist.instances.get(name)
        if inst is None:
            raise flatnet.NetlistError(f"{source}:{number}: no instance {name}")
        pins = directions.get(inst.master)
        if pins is None:
            raise flatnet.NetlistError(f"{source}:{number}: no library cell {inst.master} for {name}")
        if pin not in pins or pins[pin] not in ("input", "output"):
            raise flatnet.NetlistError(f"{source}:{number}: {inst.master} ({name}) has no pin {pin}")
        if pins[pin] == "output" and not name.startswith(spare_prefix):
            raise flatnet.NetlistError(f"{source}:{number}: {name}/{pin} is an output of a cell that is no "
                                       f"spare cell; only input pins of existing cells may move")
        if isinstance(inst.net_of(pin), flatnet.Raw):
            raise flatnet.NetlistError(f"{source}:{number}: {name}/{pin} is on a concatenation")
        return inst

    for number, fields in edits:
        kind = fields[0]
        if layout_pins and kind != "net" and (fields[1], fields[2]) in layout_pins:
            fields = [kind, fields[1], layout_pins[(fields[1], fields[2])]] + fields[3:]
        if kind == "net":
            netlist.add_net(fields[1])
            created.append(fields[1])
        elif kind == "disconnect":
            inst = instance_pin(number, fields[1], fields[2])
            current = inst.net_of(fields[2])
            if current is None:
                raise flatnet.NetlistError(f"{source}:{number}: {fields[1]}/{fields[2]} is not connected")
            if not netlist.has_net(fields[3]) and net_check:
                raise flatnet.NetlistError(f"{source}:{number}: no net {fields[3]}")
            if current != fields[3]:
                if net_check:
                    raise flatnet.NetlistError(f"{source}:{number}: {fields[1]}/{fields[2]} is on {current}, "
                                               f"not on {fields[3]}")
                other_nets.append((number, fields[1], fields[2], fields[3], current))
            inst.set_pin(fields[2], None)
            freed.add((fields[1], fields[2]))
        else:
            inst = instance_pin(number, fields[1], fields[2])
            current = inst.net_of(fields[2])
            if current is not None:
                raise flatnet.NetlistError(f"{source}:{number}: {fields[1]}/{fields[2]} is still on {current}; "
                                           f"disconnect it first")
            if not netlist.has_net(fields[3]):
                raise flatnet.NetlistError(f"{source}:{number}: no net {fields[3]}")
            inst.set_pin(fields[2], fields[3])
            freed.discard((fields[1], fields[2]))
        counts[kind] += 1

    # Inputs that an edit left free
    for name, pin in sorted(freed):
        inst = netlist.instances[name]
        if directions[inst.master][pin] == "input":
            raise flatnet.NetlistError(f"{source}: input {name}/{pin} is left free")
    # One driver a net; created nets driven and loaded
    driver_count = flatnet.drivers(netlist, directions)
    many = sorted(net for net, count in driver_count.items() if count > 1)
    if many:
        raise flatnet.NetlistError(f"{source}: nets with more than one driver: {' '.join(many[:10])}")
    loads = {}
    for inst in netlist.instances.values():
        pins = directions.get(inst.master, {})
        for pin, net in inst.pins:
            if net is not None and pins.get(pin) == "input":
                loads[net] = loads.get(net, 0) + 1
    for net in created:
        if driver_count.get(net, 0) != 1:
            raise flatnet.NetlistError(f"{source}: created net {net} has no driver")
        if loads.get(net, 0) == 0:
            raise flatnet.NetlistError(f"{source}: created net {net} has no load")
    return counts, other_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("out")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--no-net-check", action="store_true")
    parser.add_argument("--layout-pins")
    args = parser.parse_args()
    try:
        directions = {}
        for path in args.lib or [DEFAULT_LIB]:
            directions.update(flatnet.liberty_pins(path))
        edits = read_changes(args.changes)
        layout_pins = read_layout_pins(args.layout_pins) if args.layout_pins else None
        netlist = flatnet.Netlist(args.netlist)
        counts, other_nets = apply(netlist, edits, directions, args.spare_prefix, args.changes,
                                   net_check=not args.no_net_check, layout_pins=layout_pins)
        netlist.write(args.out)
    except (flatnet.NetlistError, OSError) as error:
        sys.exit(f"apply_changes: {error}")
    for number, inst, pin, named, current in other_nets:
        print(f"{args.changes}:{number}: {inst}/{pin} was on {current}, the edit names {named}")
    print(f"{args.out}: {counts['net']} nets created, {counts['disconnect']} pins disconnected, "
          f"{counts['connect']} pins connected")


if __name__ == "__main__":
    main()
