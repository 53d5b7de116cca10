"""Copy of a placed netlist with the layout's copies of each register group's clock gate merged back
into the gate, for eqcheck.

Stage 8 copies each sg13g2_slgcp_1 (instance NAME) as NAME_copy1, NAME_copy2 ..., each driving a share
of the group's flops. eqcheck pairs no register behind a copy with the reference (1,910 registers
without a partner, no answer in 1,800 s), so the copy for the proof drives every flop from the gate
itself. A copy is merged only when each of its inputs (CLK, GATE, SCE) comes from the same source
net as the gate's, through buffers and an even count of inverters that repair inserted; any other
copy fails the script. The merge is exact under that condition: the copy and the gate compute the
same clock.

Usage: merge_gate_copies.py NETLIST COPY
Seen to fail on a netlist copy in which one copy's GATE pin was moved to another gate's enable net.
"""
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
INPUTS = ("CLK", "GATE", "SCE")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def net_name(text):
    return text.strip()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gate_copies.py NETLIST COPY")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # Instances: name -> (cell, {pin: net}, span in the text)
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "Q_N"):
                driver[net] = (name, cell, pins)
    if not instances:
        sys.exit(f"{source}: no cell instance read")

    # Source of a net back through buffers and inverters: (net, inversions)
    def root(net):
        inversions = 0
        for _ in range(64):
            if net not in driver:
                return net, inversions % 2
            name, cell, pins = driver[net]
            if cell.startswith("sg13g2_buf_"):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv_"):
                net = pins["A"]
                inversions += 1
            else:
                return net, inversions % 2
        sys.exit(f"{source}: no source found for net {net} within 64 cells")

    copy_name = re.compile(r"^(.*)_copy(\d+)$")
    merges = {}
    removed = []
    for name, (cell, pins, span) in instances.items():
        if cell != GATE_CELL:
            continue
        plain = name[1:] if name.startswith("\\") else name
        found = copy_name.match(plain)
        if not found:
            continue
        original = found.group(1)
        original_key = "\\" + original if name.startswith("\\") else original
        if original_key not in instances:
            sys.exit(f"{source}: copy {plain} has no gate {original}")
        original_pins = instances[original_key][1]
        for pin in INPUTS:
            if root(pins[pin]) != root(original_pins[pin]):
                sys.exit(f"{source}: copy {plain} takes {pin} from {root(pins[pin])}, "
                         f"its gate from {root(original_pins[pin])}")
        merges[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(span)
    if not removed:
        sys.exit(f"{source}: no copy of {GATE_CELL} found")

    # The copies go; their clock nets become the gate's
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    def rename(match):
        net = net_name(match.group(2))
        if net in merges:
            return f".{match.group(1)}({merges[net]})"
        return match.group(0)

    text = PIN.sub(rename, text)
    wire = re.compile(r"^\s*wire\s+(\S+)\s*;\n", re.M)
    text = wire.sub(lambda m: "" if m.group(1) in merges else m.group(0), text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"merge_gate_copies: {len(removed)} copies of {GATE_CELL} merged into their gates")


if __name__ == "__main__":
    main()
