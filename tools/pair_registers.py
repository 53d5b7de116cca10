#!/usr/bin/env python3
"""Copy of a netlist with named registers given the names of their RTL counterparts, for eqcheck.

Usage: pair_registers.py NETLIST MAP OUT

eqcheck pairs registers by name or by behaviour and reads no register map. A spare flop that takes
the place of an RTL register has another name, and a register such as a sticky bit that no random
run sets cannot be paired by behaviour. This copy renames each such flop and its output net as the
RTL's register would be named by synthesis, so that eqcheck pairs them by name; the circuit is
unchanged.

MAP has one line a flop or clock gate: INSTANCE NEW_INSTANCE NEW_OUTPUT_NET ('#' starts a
comment); NEW_OUTPUT_NET '-' keeps the output net's name. E.g.
    spare_i38_sdfrbpq_1_0  u_regs.stopped[0]$_DFF_PP0_  u_regs.stopped[0]
    spare_i38_slgcp_1_0    u_regs.u_stop_gate_lo.u_cell  -
The output is Q of a flop, GCLK of a clock gate. The script fails if an instance is missing, has
no output net, or a new name is taken.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flatnet  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pair_registers.py NETLIST MAP OUT")
    source, map_path, target = sys.argv[1:]
    try:
        netlist = flatnet.Netlist(source)
    except flatnet.NetlistError as error:
        sys.exit(str(error))
    renames = {}
    count_lines = 0
    with open(map_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"{map_path}:{number}: unreadable line '{line.rstrip()}'")
            inst_name, new_inst, new_net = fields
            inst = netlist.instances.get(inst_name)
            if inst is None:
                sys.exit(f"{map_path}:{number}: no instance {inst_name}")
            net = inst.net_of("Q") if inst.has_pin_entry("Q") else inst.net_of("GCLK")
            if net is None or isinstance(net, flatnet.Raw):
                sys.exit(f"{map_path}:{number}: {inst_name} has no output net on Q or GCLK")
            if new_inst in netlist.instances or (new_net != "-" and netlist.has_net(new_net)):
                sys.exit(f"{map_path}:{number}: {new_inst} or {new_net} exists")
            renames[inst_name] = new_inst
            if new_net != "-":
                renames[net] = new_net
            count_lines += 1
    if not renames:
        sys.exit(f"{map_path}: no line")
    # Rename every occurrence of the names in the module text, token by token
    text = netlist.text
    tokens = flatnet.lexer(text, 0, len(text))
    pieces = []
    position = 0
    count = 0
    for kind, value, offset in tokens:
        if kind == "name" and value in renames:
            escaped = text[offset] == "\\"
            end = offset + len(value) + (1 if escaped else 0)
            pieces.append(text[position:offset])
            pieces.append(flatnet.spell(renames[value]))
            position = end
            count += 1
    pieces.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    print(f"{target}: {count_lines} instances renamed, {count} names replaced")


if __name__ == "__main__":
    main()
