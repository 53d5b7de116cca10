#!/usr/bin/env python3
"""Failing input of the timed controller bench: a netlist and SDF copy without the gate's latch.

The clock gate of one controller (sg13g2_lgcp_1, GCLK = CLK & latched GATE) becomes an AND gate
(sg13g2_and2_1, X = A & B), so its enable reaches the clock while the clock is high. In the SDF copy
the cell's entry becomes the AND gate's, with the gate's CLK to GCLK delays on A to X and B to X, so
that the copy is annotated in full. Exits 1 unless exactly one instance and one SDF entry change.
Usage: bypass_latch.py INSTANCE NETLIST SDF OUT_NETLIST OUT_SDF
"""
import re
import sys


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-1])
    instance, netlist, sdf, out_netlist, out_sdf = sys.argv[1:]

    # Netlist: the instance's master and pins
    text = open(netlist).read()
    escaped = "\\" + instance + " "
    pattern = re.compile(r"sg13g2_lgcp_1 " + re.escape(escaped) + r"\s*\((.*?)\);", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} instances {instance} of sg13g2_lgcp_1 in {netlist}, expected 1")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0]))
    if set(pins) != {"CLK", "GATE", "GCLK"}:
        fail(f"pins of {instance}: {sorted(pins)}")
    replacement = (f"sg13g2_and2_1 {escaped} (.A({pins['CLK']}),\n    .B({pins['GATE']}),\n"
                   f"    .X({pins['GCLK']}));")
    text = pattern.sub(lambda _: replacement, text)
    with open(out_netlist, "w") as handle:
        handle.write(text)

    # SDF: the cell entry and the gate's pins in interconnect rows
    sdf_text = open(sdf).read()
    sdf_name = re.sub(r"([.\[\]$])", r"\\\1", instance)
    cell = re.compile(r"\(CELL\s*\(CELLTYPE \"sg13g2_lgcp_1\"\)\s*\(INSTANCE " + re.escape(sdf_name)
                      + r"\)(.*?)\n \)\n", re.S)
    cells = cell.findall(sdf_text)
    if len(cells) != 1:
        fail(f"{len(cells)} SDF entries of {sdf_name}, expected 1")
    delay = re.search(r"\(IOPATH CLK GCLK (\([^()]*\)) (\([^()]*\))\)", cells[0])
    if not delay:
        fail(f"no IOPATH CLK GCLK in the SDF entry of {sdf_name}")
    rise, fall = delay.group(1), delay.group(2)
    new_cell = (f"(CELL\n  (CELLTYPE \"sg13g2_and2_1\")\n  (INSTANCE {sdf_name})\n  (DELAY\n   (ABSOLUTE\n"
                f"    (IOPATH A X {rise} {fall})\n    (IOPATH B X {rise} {fall})\n   )\n  )\n )\n")
    sdf_text = cell.sub(lambda _: new_cell, sdf_text)
    for old, new in (("/CLK ", "/A "), ("/GATE ", "/B "), ("/GCLK ", "/X ")):
        sdf_text = sdf_text.replace(sdf_name + old, sdf_name + new)
    with open(out_sdf, "w") as handle:
        handle.write(sdf_text)
    print(f"{instance}: sg13g2_lgcp_1 replaced by sg13g2_and2_1 in {out_netlist} and {out_sdf}")


if __name__ == "__main__":
    main()
