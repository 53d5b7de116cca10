#!/usr/bin/env python3
"""Nets of a routed netlist matched to the synthesized netlist's by their logic function.

Usage: net_signatures.py SYNTH ROUTED NET... [--near X Y] [--lib LIBERTY]...

Repair and hold fixing rename nets, move inverters and buffer a signal into many copies, so that
a net's name in the routed netlist says little about its function. This script simulates both
netlists' combinational logic on the same random words: every register output, clock gate
output, macro output and input port is a source, named by instance and pin (the layout keeps
register and macro names), and every other cell is evaluated from its Liberty function. Two nets
with equal words carry the same function of the sources, with a small chance of error; a net
whose words are the complement carries the inverse.

For each NET given (a name of the synthesized netlist), the script prints the routed nets that
carry it, true or inverted, each with its driver and the driver's place (from --def), nearest
first where --near gives a point in um. It is an aid for writing a change list; the equivalence
proof of the revised netlist is the check.
"""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flatnet  # noqa: E402

DEFAULT_LIB = os.path.join(os.environ.get("PDK_ROOT", ""),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SEGMENT = 128
ZERO_SEGMENT = 1024
BITS = 8 * SEGMENT + ZERO_SEGMENT
# Sources are 1 with these chances, 128 bits each, so that deep AND and OR terms (a counter's
# carry is the AND of 31 bits) take both values somewhere in the word. In a last segment of
# ZERO_SEGMENT bits the sources that --zero names are 0 and the others even, so that a decode of a
# few address bits (a register select) is 1 in some bits.
BIASES = (0.5, 0.5, 0.8, 0.2, 0.97, 0.03, 0.995, 0.005)
MASK = (1 << BITS) - 1


def liberty_functions(path):
    """{cell: {output pin: python expression}} for combinational outputs; sequential cells map to None."""
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                cells[cell] = {}
                continue
            if cell is None:
                continue
            if re.match(r'(ff|latch|statetable)\s*\(', stripped) or stripped.startswith("state_function"):
                cells[cell] = None
                continue
            match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and cells[cell] is not None and pin is not None:
                text = match.group(1)
                expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                cells[cell][pin] = expr
    return cells


def simulate(netlist, functions, directions, zero=None):
    """{net: word} of the netlist's combinational logic on seeded random sources."""
    driver = {}
    for inst in netlist.instances.values():
        pins = directions.get(inst.master, {})
        for pin, net in inst.pins:
            if net is not None and not isinstance(net, flatnet.Raw) and pins.get(pin) == "output":
                driver[net] = (inst, pin)
    value = {}

    def source(key):
        generator = random.Random(key)
        word = 0
        for index, bias in enumerate(BIASES):
            for bit in range(SEGMENT):
                if generator.random() < bias:
                    word |= 1 << (index * SEGMENT + bit)
        if not (zero and zero.search(key)):
            word |= generator.getrandbits(ZERO_SEGMENT) << (len(BIASES) * SEGMENT)
        return word

    def evaluate(net):
        # Iterative depth-first evaluation, so that long chains need no deep recursion
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            entry = driver.get(current)
            if entry is None:
                # An input port, or an undriven net
                value[current] = source("port:" + current)
                stack.pop()
                continue
            inst, pin = entry
            cell = functions.get(inst.master)
            if cell is None or pin not in cell:
                value[current] = source(f"inst:{inst.name}/{pin}")
                stack.pop()
                continue
            inputs = {}
            pending = []
            for name in re.findall(r"[A-Za-z_]\w*", cell[pin]):
                pin_net = inst.net_of(name)
                if pin_net is None or isinstance(pin_net, flatnet.Raw):
                    raise flatnet.NetlistError(f"{inst.name}/{name} of {inst.master} is not connected")
                if pin_net in value:
                    inputs[name] = value[pin_net]
                else:
                    pending.append(pin_net)
            if pending:
                stack.extend(pending)
                if len(stack) > 10 * len(driver) + 100:
                    raise flatnet.NetlistError("combinational loop")
                continue
            expr = cell[pin]
            if expr.strip() in ("0", "1"):
                result = 0 if expr.strip() == "0" else MASK
            else:
                result = eval(expr, {}, inputs) & MASK
            value[current] = result
            stack.pop()

    for net in list(netlist.nets) + list(driver):
        evaluate(net)
    return value, driver


def def_places(path):
    places = {}
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    pattern = re.compile(r"- (\S+) (\S+)\s+(?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    for match in pattern.finditer(text, start, end):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("synth")
    parser.add_argument("routed")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--near", nargs=2, type=float)
    parser.add_argument("--max", type=int, default=8)
    parser.add_argument("--lib", action="append")
    parser.add_argument("--zero", help="regular expression of sources (inst:NAME/PIN, port:NAME) held 0 in the last segment")
    args = parser.parse_args()
    zero = re.compile(args.zero) if args.zero else None

    functions = {}
    directions = {}
    for lib in args.lib or [DEFAULT_LIB]:
        functions.update(liberty_functions(lib))
        directions.update(flatnet.liberty_pins(lib))
    synth = flatnet.Netlist(args.synth)
    routed = flatnet.Netlist(args.routed)
    s_value, _ = simulate(synth, functions, directions, zero)
    r_value, r_driver = simulate(routed, functions, directions, zero)
    places = def_places(args.def_file) if args.def_file else {}
    by_word = {}
    for net, word in r_value.items():
        by_word.setdefault(word, []).append(net)

    for name in args.nets:
        if name not in s_value:
            print(f"{name}: not a net of the synthesized netlist")
            continue
        word = s_value[name]
        found = [(net, "") for net in by_word.get(word, [])]
        found += [(net, "~") for net in by_word.get(word ^ MASK, [])]
        rows = []
        for net, sign in found:
            entry = r_driver.get(net)
            where = places.get(entry[0].name) if entry else None
            distance = None
            if where and args.near:
                distance = abs(where[0] - args.near[0]) + abs(where[1] - args.near[1])
            driver_text = f"{entry[0].name}/{entry[1]} {entry[0].master}" if entry else "port"
            rows.append((distance if distance is not None else 1e9, sign + net, driver_text, where))
        rows.sort(key=lambda row: row[0])
        print(f"{name}: {len(rows)} routed nets")
        for distance, net, driver_text, where in rows[:args.max]:
            place = f"({where[0]:.0f},{where[1]:.0f})" if where else ""
            far = f" {distance:.0f} um" if distance < 1e9 else ""
            print(f"    {net:40s} {driver_text:50s} {place}{far}")


if __name__ == "__main__":
    main()
