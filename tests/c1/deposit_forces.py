#!/usr/bin/env python3
"""Writes the force lists of c1_tb.sv for a gate-level netlist of sundog_ebc (c1_deposit.svh).

Deposit. A counter's 32 bits are scan flops named after the RTL register, e.g.
  sg13g2_sdfrbpq_1 \\u_regs.edge_count[5]$_DFF_PP0_  (.Q(\\u_regs.edge_count[5] ), ...
The bench deposits a value by forcing each flop's SCE pin to 1 and its SCD pin to the value's bit
while the counter's own clearing write opens the counter's clock gate for one edge, and releases
both pins after the write (tasks deposit_force_on and deposit_force_off).

Scan inputs behind lockup latches. A lockup latch (sg13g2_dllrq_1) stands where a chain changes
clock domain, so in functional mode the SCD pin of the flop after it toggles with another clock.
The kit's flop model checks SCD against CLK whatever SCE is, and reports these toggles as setup and
hold violations. With every SCE at 0 the SCD pin does not reach the flop, so the bench forces each
such SCD to 0 for the whole run (task lockup_scd_hold); deposit_force_off forces it back to 0
instead of releasing it.

Fails unless each of EDGE, LATE, XOUT and XDROP has exactly one scan flop for each bit 0 to 31, each
with SCE, SCD and CLK pins and its Q pin on the net of the register bit's own name, and unless every
lockup latch's output reaches at least one SCD pin, through buffers at most.

Usage: deposit_forces.py NETLIST OUT.svh
"""

import re
import sys

# Counter index in c1_tb.sv (the STATUS.STOPPED bit order) and the RTL register
COUNTERS = ("edge_count", "late_count", "xout_count", "xdrop_count")
BITS = 32
FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LOCKUP = "sg13g2_dllrq_1"
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")

INSTANCE_START = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s+\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
COUNTER_NAME = re.compile(r"^\\u_regs\.(\w+)\[(\d+)\]")


def read_instances(path):
    """Return a list of (cell, name, {pin: net}) of the netlist's cell instances."""
    instances = []
    with open(path) as netlist:
        lines = iter(netlist)
        for line in lines:
            match = INSTANCE_START.match(line)
            if not match:
                continue
            text = line
            while not text.rstrip().endswith(");"):
                text += next(lines)
            instances.append((match.group(1), match.group(2), dict(PIN.findall(text))))
    return instances


def counter_flops(instances, errors):
    found = {}
    for cell, name, pins in instances:
        match = COUNTER_NAME.match(name)
        if not match or match.group(1) not in COUNTERS or not FLOP.match(cell):
            continue
        key = (match.group(1), int(match.group(2)))
        if key in found:
            errors.append(f"two flops for {key[0]}[{key[1]}]: {found[key][1]} and {name}")
        found[key] = (cell, name, pins)
    for register in COUNTERS:
        for bit in range(BITS):
            key = (register, bit)
            if key not in found:
                errors.append(f"no scan flop for {register}[{bit}]")
                continue
            cell, name, pins = found[key]
            for pin in ("SCE", "SCD", "CLK", "Q"):
                if pin not in pins:
                    errors.append(f"{name} ({cell}) has no {pin} pin")
            q_net = f"\\u_regs.{register}[{bit}]"
            if pins.get("Q") != q_net:
                errors.append(f"{name}: Q on net {pins.get('Q')!r}, not {q_net}")
        extra = [bit for (reg, bit) in found if reg == register and bit >= BITS]
        if extra:
            errors.append(f"{register} has flops for bits {extra} beyond {BITS - 1}")
    return found


def lockup_scd_flops(instances, errors):
    """Return the names of the flops whose SCD a lockup latch drives, through buffers at most."""
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin, pins))
    flops = []
    latches = [(name, pins) for cell, name, pins in instances if cell == LOCKUP]
    for latch, pins in latches:
        reached = []
        nets = [pins.get("Q")]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, name, pin, load_pins in loads.get(net, []):
                if name == latch:
                    continue
                if FLOP.match(cell) and pin == "SCD":
                    reached.append(name)
                elif BUFFER.match(cell) and pin == "A":
                    nets.append(load_pins.get("X"))
        if not reached:
            errors.append(f"lockup latch {latch} reaches no SCD pin")
        flops.extend(reached)
    return latches, sorted(set(flops))


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[-1])
        return 2
    netlist, out = sys.argv[1], sys.argv[2]
    errors = []
    instances = read_instances(netlist)
    found = counter_flops(instances, errors)
    latches, quiet = lockup_scd_flops(instances, errors)
    if errors:
        for error in errors[:20]:
            print(f"ERROR: {error}")
        print(f"ERROR: {len(errors)} faults in {netlist}; no force lists written")
        return 1

    lines = [
        f"// Generated by tests/c1/deposit_forces.py from {netlist}; do not edit.",
        "",
        f"// SCD pins behind the {len(latches)} lockup latches, held at 0 in functional mode",
        "task automatic lockup_scd_hold();",
    ]
    for name in quiet:
        lines.append(f"    force dut.{name} .SCD = 1'b0;")
    lines.append("endtask")
    lines.append("")
    lines.append("// Each flop of counter i loads deposit_word through its scan input (SCE 1, SCD the bit)")
    for task, action in (("deposit_force_on", "force"), ("deposit_force_off", "release")):
        lines.append(f"task automatic {task}(input int i);")
        lines.append("    case (i)")
        for index, register in enumerate(COUNTERS):
            lines.append(f"        {index}: begin")
            for bit in range(BITS):
                name = found[(register, bit)][1]
                if action == "force":
                    lines.append(f"            force dut.{name} .SCE = 1'b1;")
                    lines.append(f"            force dut.{name} .SCD = deposit_word[{bit}];")
                else:
                    lines.append(f"            release dut.{name} .SCE;")
                    if name in quiet:
                        lines.append(f"            force dut.{name} .SCD = 1'b0;")
                    else:
                        lines.append(f"            release dut.{name} .SCD;")
            lines.append("        end")
        lines.append("        default: fail($sformatf(\"no counter %0d to deposit\", i));")
        lines.append("    endcase")
        lines.append("endtask")
        lines.append("")
    with open(out, "w") as target:
        target.write("\n".join(lines))
    cells = sorted({found[key][0] for key in found})
    print(f"deposit tasks for {len(COUNTERS)} counters of {BITS} scan flops ({', '.join(cells)}); "
          f"{len(quiet)} SCD pins behind {len(latches)} lockup latches held at 0; written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
