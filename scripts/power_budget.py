#!/usr/bin/env python3
"""Clock-gating power budget of sundog_ebc from the sign-off power data of a routed layout.

Inputs:
  --instances  per-instance power of the sign-off power check (instance, cell, internal_w,
               switching_w, leakage_w, total_w); switching power of a net is booked on its driver
  --activity   sign-off activity per pin: set "::so::activity(PIN)" {TOGGLES_PER_S PROBABILITY}
  --netlist    the routed netlist (flat)
  --duty       enable duty per register group instance (tests/power/run_duty.sh)
  --groups     the register groups (tests/power/groups.txt)
  --liberty    the kit's typical Liberty, for the clock gate's own power

Method:
  - Clock-tree cells are the buffers, inverters, clock gates and multiplexers reached from the
    clock ports through their clock inputs in the netlist; leaf cells are those whose output
    net reaches a flop or latch clock pin.
  - The part of a flop's power that follows the clock is the median internal power of the
    flops of the same cell whose Q never toggles in the activity file.
  - A flop's leaf share is the internal plus switching power of the leaf cell that drives its
    clock pin, divided by the clock pins on that net.
  - Saving if gated = (1 - duty) x (clock-following flop power + leaf share) - gate cost, per
    group instance; gate cost = ceil(flops / 8) gates x the gate's own power at that duty.

Exits non-zero with a message on a missing file, an unparsed line, a group without flops in
the netlist or a group without duty lines.
"""

import argparse
import math
import os
import re
import statistics
import sys

CORE_PERIOD_NS = 6.998
CORE_FREQ_HZ = 1e9 / CORE_PERIOD_NS
SUPPLY_V = 1.2
TARGET_W = 50e-3
HIGH_DUTY = 0.5           # above this the enable is high in most cycles
GATE_CELL = "sg13g2_slgcp_1"
GATE_FANOUT = 8           # flops a gate drives at most
LEAF_SLEW_NS = 0.15       # assumed clock slew at the gate's CLK pin (not in the inputs)
FUNC_CLOCKS = ["clk_core", "clk_link", "clk_apb"]
SCAN_CLOCK = "clk_scan"


def fail(message):
    print("power_budget: ERROR: " + message, file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail("missing file " + path)


# ---------------------------------------------------------------- inputs

def read_instances(path):
    """instance -> (cell, internal, switching, leakage, total) in W"""
    need_file(path)
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: unparsed line" % (path, number))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s:%d: unparsed number" % (path, number))
            instances[fields[0]] = (fields[1], values[0], values[1], values[2], values[3])
    if not instances:
        fail(path + ": no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
# The file ends with the Tcl loop that applies the settings; nothing may follow it.
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    """pin name (instance.PIN or port) -> toggles per second"""
    need_file(path)
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    trailer_at = None
    for number, line in enumerate(lines, start=1):
        if line == ACTIVITY_TRAILER[0]:
            trailer_at = number - 1
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail("%s:%d: unparsed line" % (path, number))
        try:
            activity[tcl_unescape(match.group(1))] = float(match.group(2))
            float(match.group(3))
        except ValueError:
            fail("%s:%d: unparsed number" % (path, number))
    if trailer_at is None or lines[trailer_at:] != ACTIVITY_TRAILER:
        fail(path + ": the closing foreach loop is missing or altered (truncated file?)")
    if "clk_core" not in activity:
        fail(path + ": no activity for clk_core")
    return activity


def read_netlist(path):
    """instance -> (cell, {pin: net}); the routed netlist is flat"""
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    body_at = text.find(";", text.find("module "))
    end_at = text.rfind("endmodule")
    if body_at < 0 or end_at < 0:
        fail(path + ": no module body")
    instances = {}
    # statements between the header and endmodule
    for statement in text[body_at + 1:end_at].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail("%s: unparsed statement: %s" % (path, statement[:80]))
        cell, name, pins_text = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins_text):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(path + ": no instances")
    return instances


def read_duty(path):
    """group -> {instance: (enabled, cycles)}"""
    need_file(path)
    duty = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 4:
                fail("%s:%d: unparsed line" % (path, number))
            try:
                index, enabled, cycles = int(fields[1]), int(fields[2]), int(fields[3])
            except ValueError:
                fail("%s:%d: unparsed number" % (path, number))
            if cycles <= 0:
                fail("%s:%d: no cycles counted" % (path, number))
            duty.setdefault(fields[0], {})[index] = (enabled, cycles)
    return duty


def read_groups(path):
    need_file(path)
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|", 5)]
            if len(fields) != 6 or fields[4] not in ("existing", "valid"):
                fail("%s:%d: unparsed line" % (path, number))
            key = fields[3]
            if key not in ("unit", "index", "one") and not re.match(r"^bit\d+$", key):
                fail("%s:%d: unknown instance key %s" % (path, number, key))
            groups.append({"name": fields[0], "unit": fields[1], "registers": fields[2].split(),
                           "key": key, "kind": fields[4], "enable": fields[5]})
    return groups


def read_gate_power(path, slew_ns, load_pf):
    """(energy per CLK cycle with GCLK still, extra energy per GCLK cycle, leakage W) in J"""
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    block = cell_block(text, GATE_CELL)
    if block is None:
        fail("%s: no cell %s" % (path, GATE_CELL))
    clk_pin = cell_block(block, "CLK", "pin")
    gclk_pin = cell_block(block, "GCLK", "pin")
    if clk_pin is None or gclk_pin is None:
        fail("%s: %s lacks pin CLK or GCLK" % (path, GATE_CELL))
    # Liberty energies are in pF x V^2 = pJ
    clk_energy = 0.0
    gclk_energy = 0.0
    for edge in ("rise_power", "fall_power"):
        table = cell_block(clk_pin, edge, None)
        clk_energy += lookup(table, slew_ns, None)
        table = cell_block(gclk_pin, edge, None)
        gclk_energy += lookup(table, slew_ns, load_pf)
    leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", block)
    if not leakage:
        fail("%s: %s has no cell_leakage_power" % (path, GATE_CELL))
    return clk_energy * 1e-12, gclk_energy * 1e-12, float(leakage.group(1)) * 1e-12


def cell_block(text, name, kind="cell"):
    """Text inside 'kind (name) { ... }', or inside the first 'name (...) { ... }' if kind is None."""
    if kind is None:
        match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % re.escape(name), text)
    else:
        match = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (kind, re.escape(name)), text)
    if not match:
        return None
    depth = 1
    at = match.end()
    while depth and at < len(text):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
        at += 1
    return text[match.end():at - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE+]+", text.replace("\\", " "))]


def lookup(table, x, y):
    """Linear interpolation in a Liberty table of one or two indices"""
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
    if y is None:
        return interpolate(index_1, values, x)
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1))
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    column = [interpolate(index_2, row, y) for row in rows]
    return interpolate(index_1, column, x)


def interpolate(axis, values, x):
    if x <= axis[0]:
        i = 0
    elif x >= axis[-1]:
        i = len(axis) - 2
    else:
        i = max(k for k in range(len(axis) - 1) if axis[k] <= x)
    fraction = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + fraction * (values[i + 1] - values[i])


# ---------------------------------------------------------------- classification

def is_register(cell):
    return re.match(r"sg13g2_(s?dfr\w*|dll\w*|dlh\w*)$", cell) is not None


def is_macro(cell):
    return cell.startswith("RM_IHPSG13")


# clock-path cells and the pins through which a clock passes: input pins -> output pin
def clock_through(cell):
    if re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", cell) or re.match(r"sg13g2_dlygate", cell):
        return (["A"], "Y" if "_inv_" in cell else "X")
    if re.match(r"sg13g2_s?lgcp_\d+$", cell):
        return (["CLK"], "GCLK")
    if re.match(r"sg13g2_mux2_\d+$", cell):
        return (["A0", "A1"], "X")
    return None


def trace_clocks(netlist):
    """Clock-tree cells -> func-mode root clock; clock sinks (instance, pin) -> root clock"""
    loads = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    tree = {}
    sinks = {}
    # functional clocks first, so a multiplexer output takes its functional root
    for root in FUNC_CLOCKS + [SCAN_CLOCK]:
        pending = [root]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell = netlist[name][0]
                through = clock_through(cell)
                if through and pin in through[0]:
                    if name not in tree:
                        tree[name] = root
                    out = netlist[name][1].get(through[1])
                    if out:
                        pending.append(out)
                elif (is_register(cell) and pin in ("CLK", "GATE", "GATE_N")) or \
                        (is_macro(cell) and "CLK" in pin):
                    sinks.setdefault((name, pin), root)
    return tree, sinks, loads


# ---------------------------------------------------------------- groups

def unit_regex(unit):
    if unit == ".":
        return ""
    pattern = re.escape(unit).replace(r"\[\*\]", r"\[(\d+)\]")
    if pattern.endswith(r"\*"):
        pattern = pattern[:-2] + r"(\d+)"
    return pattern + r"\."


def group_flops(group, registers):
    """instance number -> flop names of this group"""
    names = "|".join(re.escape(register) for register in group["registers"])
    pattern = re.compile(r"^%s(%s)((?:\[\d+\])*)$" % (unit_regex(group["unit"]), names))
    found = {}
    for flop in registers:
        base = flop.split("$", 1)[0]
        match = pattern.match(base)
        if not match:
            continue
        indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(match.lastindex))]
        key = group["key"]
        if key == "unit":
            instance = int(match.group(1))
        elif key == "index":
            instance = indices[0]
        elif key == "one":
            instance = 0
        else:
            instance = indices[-1] // int(key[3:])
        found.setdefault(instance, []).append(flop)
    return found


def unit_of(name):
    """First one or two levels of an instance name"""
    parts = name.split("$", 1)[0].split(".")
    if len(parts) == 1:
        return "top level"
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    if first == "u_engine" and len(parts) > 2:
        return "u_engine." + re.sub(r"\[\d+\]", "[*]", parts[1])
    if first == "gen_slice[*]":
        return "gen_slice[*].u_slice"
    if re.match(r"u_(acc|ker)\d$", first):
        return first[:-1] + "*"
    return first


# ---------------------------------------------------------------- report

def mw(watts):
    return "%.3f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="report file (reStructuredText tables)")
    args = parser.parse_args()

    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    netlist = read_netlist(args.netlist)
    duty = read_duty(args.duty)
    groups = read_groups(args.groups)

    for name in power:
        if name not in netlist and not power[name][0].startswith(("sg13g2_fill", "sg13g2_decap")):
            fail("instance %s of the power report is not in the netlist" % name)

    tree, sinks, loads = trace_clocks(netlist)
    registers = [name for name in power if is_register(power[name][0])]

    # sign-off groups, internal + switching; leakage on its own
    classes = {"sequential": 0.0, "clock tree": 0.0, "SRAM macros": 0.0, "combinational": 0.0}
    leakage = 0.0
    units = {}
    for name, (cell, internal, switching, leak, total) in power.items():
        dynamic = internal + switching
        leakage += leak
        if is_register(cell):
            kind = "sequential"
        elif name in tree:
            kind = "clock tree"
        elif is_macro(cell):
            kind = "SRAM macros"
        else:
            kind = "combinational"
        classes[kind] += dynamic
        unit = unit_of(name) if kind != "clock tree" else "clock tree"
        units.setdefault(unit, [0, 0.0, 0.0])
        units[unit][1] += dynamic + leak
        if is_register(cell):
            units[unit][0] += 1
    total_power = sum(classes.values()) + leakage

    # clock-following power per flop cell: median internal power of flops whose Q never toggles
    still = {}
    for name in registers:
        cell = power[name][0]
        q = activity.get(name + ".Q")
        if q is not None and q == 0.0 and activity.get(name + ".CLK", 0.0) > 0.0:
            still.setdefault(cell, []).append(power[name][1])
    clock_part = {cell: statistics.median(values) for cell, values in still.items()}
    # a cell without a still flop (sg13g2_sdfrbpq_2, 30 flops) takes its lowest internal power
    lowest = {}
    for name in registers:
        cell = power[name][0]
        lowest[cell] = min(lowest.get(cell, power[name][1]), power[name][1])
    fallback = sorted(cell for cell in lowest if cell not in clock_part)
    for cell in fallback:
        clock_part[cell] = lowest[cell]

    # leaf cells and the share per clock pin
    leaf_share = {}
    leaf_cells = 0
    leaf_power = 0.0
    for name in tree:
        cell, pins = netlist[name]
        out = pins.get(clock_through(cell)[1])
        net_sinks = [(load, pin) for load, pin in loads.get(out, []) if (load, pin) in sinks
                     or (load in tree and pin in clock_through(netlist[load][0])[0])]
        flop_pins = [(load, pin) for load, pin in net_sinks if (load, pin) in sinks]
        if not flop_pins:
            continue
        leaf_cells += 1
        dynamic = power[name][1] + power[name][2] if name in power else 0.0
        leaf_power += dynamic
        for load, pin in flop_pins:
            leaf_share[load] = dynamic / len(net_sinks)

    # gate cost: GCLK load of eight clock pins, from the mean leaf net capacitance per pin
    pin_caps = []
    for name in tree:
        if name in power and tree[name] == "clk_core":
            cell, pins = netlist[name]
            out = pins.get(clock_through(cell)[1])
            count = len([1 for load, pin in loads.get(out, []) if (load, pin) in sinks])
            if count >= 4:
                # switching power = 0.5 C V^2 x toggles per second
                cap = 2 * power[name][2] / (SUPPLY_V ** 2 * activity.get("clk_core"))
                pin_caps.append(cap / count)
    pin_cap_pf = statistics.mean(pin_caps) * 1e12
    clk_energy, gclk_energy, gate_leakage = read_gate_power(
        args.liberty, LEAF_SLEW_NS, GATE_FANOUT * pin_cap_pf)

    def gate_cost(duty_value):
        return CORE_FREQ_HZ * (clk_energy + duty_value * gclk_energy) + gate_leakage

    # groups
    rows = []
    grouped = set()
    for group in groups:
        flops = group_flops(group, registers)
        if not flops:
            fail("group %s: no flop found in the netlist" % group["name"])
        if group["name"] not in duty:
            fail("group %s: no line in the duty file" % group["name"])
        counts = duty[group["name"]]
        row = {"group": group, "flops": 0, "today": 0.0, "clock": 0.0, "leaf": 0.0,
               "saving": 0.0, "gates": 0, "enabled": 0, "cycles": 0, "domains": set()}
        for instance, names in sorted(flops.items()):
            if instance not in counts:
                fail("group %s: no duty line for instance %d" % (group["name"], instance))
            enabled, cycles = counts[instance]
            duty_value = enabled / cycles
            gates = math.ceil(len(names) / GATE_FANOUT)
            follow = 0.0
            share = 0.0
            for name in names:
                grouped.add(name)
                cell, internal, switching, leak, total = power[name]
                if cell not in clock_part:
                    fail("no flop of cell %s with a still Q, no clock part for %s" % (cell, name))
                follow += min(internal, clock_part[cell])
                share += leaf_share.get(name, 0.0)
                row["today"] += total
                row["domains"].add(sinks.get((name, "CLK"), "none"))
            row["flops"] += len(names)
            row["clock"] += follow
            row["leaf"] += share
            row["gates"] += gates
            row["enabled"] += enabled
            row["cycles"] += cycles
            row["saving"] += (1 - duty_value) * (follow + share) - gates * gate_cost(duty_value)
        row["duty"] = row["enabled"] / row["cycles"]
        if row["domains"] != {"clk_core"}:
            row["reason"] = "domain " + ",".join(sorted(row["domains"]))
        elif row["duty"] > HIGH_DUTY:
            row["reason"] = "high duty"
        elif row["saving"] <= 0.0:
            row["reason"] = "too small"
        else:
            row["reason"] = ""
        rows.append(row)

    # flops in no group, by their reason
    others = {}
    for name in registers:
        if name in grouped:
            continue
        base = name.split("$", 1)[0]
        domain = sinks.get((name, "CLK"), sinks.get((name, "GATE"), sinks.get((name, "GATE_N"))))
        if power[name][0].startswith("sg13g2_dll"):
            reason = "lockup latch"
        elif re.search(r"u_occ_\w+\.", base):
            reason = "clock controller"
        elif re.search(r"u_rst_\w+\.|u_core_rst_sync\.", base):
            reason = "reset synchronizer"
        elif ".sync_stage" in base:
            reason = "synchronizer"
        elif domain != "clk_core":
            reason = "domain %s" % domain
        elif re.search(r"_gray\[", base):
            reason = "Gray pointer"
        else:
            reason = "control or counter, not listed"
        entry = others.setdefault(reason, [0, 0.0])
        entry[0] += 1
        entry[1] += power[name][4]

    # ------------------------------------------------------------ write
    lines = []
    add = lines.append
    add("Power by sign-off group (typical corner, workload activity)")
    add("")
    add("=============== ==========")
    add("group           power (mW)")
    add("=============== ==========")
    for kind in ("sequential", "clock tree", "SRAM macros", "combinational"):
        add("%-15s %10s" % (kind, mw(classes[kind])))
    add("%-15s %10s" % ("leakage", "%.4f" % (leakage * 1e3)))
    add("%-15s %10s" % ("total", mw(total_power)))
    add("=============== ==========")
    add("")
    add("Clock-tree cells by tracing: %d (%d leaf cells driving flop clock pins, %s mW)."
        % (len(tree), leaf_cells, mw(leaf_power)))
    add("Clock-following power per flop cell (median internal power, flops with a still Q): "
        + ", ".join("%s %.3f uW (%d flops)" % (cell, clock_part[cell] * 1e6, len(still[cell]))
                    for cell in sorted(still)) + ".")
    if fallback:
        add("Cells without a flop with a still Q take their lowest flop internal power: "
            + ", ".join("%s %.3f uW" % (cell, clock_part[cell] * 1e6) for cell in fallback) + ".")
    add("Gate %s: %.3f uW closed, %.3f uW open (slew %.2f ns, load %.4f pF = %d x %.4f pF)."
        % (GATE_CELL, gate_cost(0.0) * 1e6, gate_cost(1.0) * 1e6, LEAF_SLEW_NS,
           GATE_FANOUT * pin_cap_pf, GATE_FANOUT, pin_cap_pf))
    add("")
    add("Power by unit (internal + switching + leakage; clock-tree cells apart)")
    add("")
    add("====================================== ====== ==========")
    add("unit                                   flops  power (mW)")
    add("====================================== ====== ==========")
    for unit in sorted(units, key=lambda key: -units[key][1]):
        add("%-38s %6d %10s" % (unit, units[unit][0], mw(units[unit][1])))
    add("====================================== ====== ==========")
    add("")

    def group_table(title, selected):
        add(title)
        add("")
        header = ("%-24s %-8s %5s %6s %8s %8s %8s %8s %5s %-9s"
                  % ("group", "kind", "flops", "duty", "today", "clock", "leaf", "saving", "gates",
                     "decision"))
        rule = "=" * 24 + " " + "=" * 8 + " " + "=" * 5 + " " + "=" * 6 + " " + "=" * 8 + " " + \
            "=" * 8 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 5 + " " + "=" * 9
        add(rule)
        add(header)
        add(rule)
        for row in selected:
            add("%-24s %-8s %5d %6.4f %8s %8s %8s %8s %5d %-9s"
                % (row["group"]["name"], row["group"]["kind"], row["flops"], row["duty"],
                   mw(row["today"]), mw(row["clock"]), mw(row["leaf"]), mw(row["saving"]),
                   row["gates"], row["reason"] or "gate"))
        add(rule)
        add("")

    group_table("Register groups (power in mW; saving net of the gates)", rows)

    chosen_existing = [row for row in rows if not row["reason"] and row["group"]["kind"] == "existing"]
    chosen_valid = [row for row in rows if not row["reason"] and row["group"]["kind"] == "valid"]
    saving_existing = sum(row["saving"] for row in chosen_existing)
    saving_valid = sum(row["saving"] for row in chosen_valid)
    xdet = [row for row in chosen_valid if row["group"]["name"].startswith("xdet.div_")]
    saving_xdet = sum(row["saving"] for row in xdet)

    add("Budget against %s mW (sign-off total %s mW)" % (mw(TARGET_W), mw(total_power)))
    add("")
    add("============================================== ===== ====== ==========")
    add("gated                                          gates flops  after (mW)")
    add("============================================== ===== ====== ==========")
    steps = [("existing enables", chosen_existing),
             ("existing + u_xdet divider (valid-qualified)", chosen_existing + xdet),
             ("existing + every valid-qualified group", chosen_existing + chosen_valid)]
    for label, selected in steps:
        after = total_power - sum(row["saving"] for row in selected)
        add("%-46s %5d %6d %10s" % (label, sum(row["gates"] for row in selected),
                                    sum(row["flops"] for row in selected), mw(after)))
    add("============================================== ===== ====== ==========")
    add("")
    add("Saving: existing enables %s mW, u_xdet divider %s mW, all valid-qualified %s mW."
        % (mw(saving_existing), mw(saving_xdet), mw(saving_valid)))
    add("")
    add("Flops in no listed group")
    add("")
    add("=============================== ===== ==========")
    add("reason                          flops power (mW)")
    add("=============================== ===== ==========")
    for reason in sorted(others):
        add("%-31s %5d %10s" % (reason, others[reason][0], mw(others[reason][1])))
    add("=============================== ===== ==========")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
