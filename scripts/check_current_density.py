"""Supply current density of the routed grid against the kit's DC limits.

Reads the segment currents that sign-off's ir check writes (ir/NET.current.csv, amperes, one row a
resistor of the grid model) and holds each wire segment and each via to the kit's DC current
limits, from the SG13G2 Process Specification, Rev. 1.2, section 2.15 "Maximum Current Densities".

- A wire segment takes the width of the narrowest supply shape on its layer that holds both of its
  nodes: a special wire of the DEF (rails, straps, patches) or a supply pin of an SRAM (macro LEF).
  A segment in no such shape (inside a standard cell's own supply pin) is held to the layer's
  narrow-line limit, the lowest the kit gives for any width.
- A via row is matched to the nearest DEF via of its cut layer, within 1.5 um of one of its nodes
  (the model's via nodes lie on its own node grid). The currents of all rows matched to one via add
  up, and the via's cuts share them evenly.
- TopMetal1 carries no current in the ir model, which feeds each strap along its whole length. As a
  bound, each strap is also taken as fed at one end: it then carries the sum of its TopVia1
  currents, which is held to the TopMetal1 limit.

The limits are stated for 11 years at 105 C; the kit gives none at 125 C. --scale multiplies every
limit (below 1 for a derating). The technology LEF's DCCURRENTDENSITY values are read as a cross
check: a value that differs from the table fails.

Fails on any segment or via over its limit, on a missing file, on a line that is not understood
and on a row that matches no shape or via.

Usage: python3 scripts/check_current_density.py --def FINAL.def [--tech-lef LEF] [--sram-lef LEF ...]
           [--scale S] [--report FILE] NET.current.csv ...
"""

import argparse
import csv
import math
import os
import sys

# Kit limits, SG13G2 Process Specification Rev. 1.2, section 2.15 (11 years at 105 C).
# Wires: (J in mA/um for wide lines, narrow-line width range in um, I in mA for narrow lines)
WIRE_LIMITS = {
    "Metal1": (1.0, (0.16, 0.36), 0.36),
    "Metal2": (2.0, (0.20, 0.30), 0.6),
    "Metal3": (2.0, (0.20, 0.30), 0.6),
    "Metal4": (2.0, (0.20, 0.30), 0.6),
    "Metal5": (2.0, (0.20, 0.30), 0.6),
    "TopMetal1": (15.0, None, None),
    "TopMetal2": (16.0, None, None),
}
# Vias: mA per cut
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
# Minimum widths of the routing layers, um (technology LEF): narrowest a narrow-line limit applies to
MIN_WIDTH = {"Metal1": 0.16, "Metal2": 0.20, "Metal3": 0.20, "Metal4": 0.20, "Metal5": 0.20,
             "TopMetal1": 1.64, "TopMetal2": 2.0}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_BETWEEN = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
               ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1",
               ("TopMetal1", "TopMetal2"): "TopVia2"}
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
SUPPLY_NETS = ("VDD", "VSS")
SRAM_SUPPLY_PINS = {"VDD": ("VDD!", "VDDARRAY!"), "VSS": ("VSS!",)}
# Node coordinates are printed to 0.1 nm; shapes are compared with this slack, in um
SLACK = 0.001
# Largest distance, um (Manhattan), from a via row's nearer node to the centre of the via that takes
# it. The ir model's via nodes lie on its node grid: on the reference layout within 0.965 um.
VIA_REACH = 1.5


class CheckError(Exception):
    """A fault in an input: the check fails."""


def wire_limit_ma(layer, width):
    """Current limit of a wire of this width, mA, unscaled."""
    density, narrow, narrow_ma = WIRE_LIMITS[layer]
    if narrow is not None and width <= narrow[1] + 1e-9:
        return narrow_ma
    return density * width


# DEF

def def_sections(path, names):
    """Statements (token lists ending at ';') of the named DEF sections, with UNITS."""
    wanted = set(names)
    sections = {name: [] for name in names}
    units = None
    current = None
    tokens = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    with handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in wanted and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                if tokens:
                    raise CheckError(f"{path}: section {current} ends inside a statement")
                wanted.discard(current)
                current = None
                continue
            for word in words:
                tokens.append(word)
                if word == ";":
                    sections[current].append(tokens)
                    tokens = []
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if wanted:
        raise CheckError(f"{path}: no section {', '.join(sorted(wanted))}")
    return units, sections


def parse_vias(statements, units):
    """Generated vias of the VIAS section: name -> (bottom, cut, top, cuts, cut box, metal boxes), um."""
    vias = {}
    for tokens in statements:
        name = tokens[1]
        options = {}
        index = 2
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"VIAS {name}: '{tokens[index]}' not understood")
            key = tokens[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                     "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}.get(key)
            if count is None:
                raise CheckError(f"VIAS {name}: '+ {key}' not understood (only generated vias are read)")
            options[key] = tokens[index + 2:index + 2 + count]
            index += 2 + count
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            if key not in options:
                raise CheckError(f"VIAS {name}: no {key}")
        if "ORIGIN" in options or "OFFSET" in options:
            raise CheckError(f"VIAS {name}: ORIGIN and OFFSET are not read")
        cut_x, cut_y = (int(value) / units for value in options["CUTSIZE"])
        space_x, space_y = (int(value) / units for value in options["CUTSPACING"])
        rows, cols = (int(value) for value in options["ROWCOL"])
        bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in options["ENCLOSURE"])
        half_x = (cols * cut_x + (cols - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, cut, top = options["LAYERS"]
        vias[name] = {
            "bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols,
            "bottom_box": (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
            "top_box": (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y),
        }
    return vias


def parse_special_wires(statements, units, vias):
    """Wires and placed vias of the supply nets: {net: (wires, placed)}, um.

    wires: (layer, box, width); placed: (via name, x, y)."""
    nets = {}
    for tokens in statements:
        if tokens[0] != "-":
            raise CheckError(f"SPECIALNETS: statement not understood: {' '.join(tokens[:6])}")
        name = tokens[1]
        wires = []
        placed = []
        index = 2
        # Skip the connection list up to the first '+'
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            index += 1
        layer = None
        width = 0.0
        last = None
        while index < len(tokens) and tokens[index] != ";":
            token = tokens[index]
            if token == "+" or token == "NEW":
                key = tokens[index + 1] if token == "+" else "NEW"
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                    step = 2 if token == "+" else 1
                    if key == "SHIELD":
                        step += 1
                    layer = tokens[index + step]
                    width = int(tokens[index + step + 1]) / units
                    last = None
                    index += step + 2
                elif key in ("SHAPE", "USE", "SOURCE", "STYLE", "MASK", "WEIGHT", "ORIGINAL", "PATTERN"):
                    index += 3
                elif key == "FIXEDBUMP":
                    index += 2
                else:
                    raise CheckError(f"SPECIALNETS {name}: '+ {key}' not understood")
            elif token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                close = index + 3
                if tokens[close] != ")":
                    close += 1  # an extension value
                if tokens[close] != ")":
                    raise CheckError(f"SPECIALNETS {name}: point not understood near {' '.join(tokens[index:index + 5])}")
                px = last[0] if x == "*" else int(x) / units
                py = last[1] if y == "*" else int(y) / units
                if last is not None and width > 0:
                    half = width / 2
                    if px == last[0]:
                        box = (px - half, min(py, last[1]), px + half, max(py, last[1]))
                    elif py == last[1]:
                        box = (min(px, last[0]), py - half, max(px, last[0]), py + half)
                    else:
                        raise CheckError(f"SPECIALNETS {name}: diagonal wire on {layer}")
                    wires.append((layer, box, width))
                last = (px, py)
                index = close + 1
            elif token in vias:
                if last is None:
                    raise CheckError(f"SPECIALNETS {name}: via {token} without a point")
                placed.append((token, last[0], last[1]))
                index += 1
            else:
                raise CheckError(f"SPECIALNETS {name}: '{token}' not understood")
        nets[name] = (wires, placed)
    return nets


def parse_sram_placements(statements, units, masters):
    """SRAM instances: (master, x, y, orientation), um."""
    found = []
    for tokens in statements:
        if len(tokens) < 3 or tokens[2] not in masters:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                found.append((tokens[2], int(tokens[index + 2]) / units, int(tokens[index + 3]) / units,
                              tokens[index + 5]))
                break
        else:
            raise CheckError(f"COMPONENTS: {tokens[1]} is not placed")
    return found


# LEF

def read_macro_pins(path):
    """Macro name, size and supply pin rectangles by pin name, um."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            pins[pin].append((layer, tuple(float(value) for value in values[:4])))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
    if macro is None or size is None:
        raise CheckError(f"{path}: no MACRO or SIZE")
    return macro, size, pins


def read_lef_current_densities(path):
    """DCCURRENTDENSITY AVERAGE of each layer of a technology LEF."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"cannot read technology LEF {path}: {error}")
    values = {}
    layer = None
    in_properties = False
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ").split()
        # Property definitions name LAYER too
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            in_properties = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            in_properties = False
        elif in_properties:
            continue
        elif len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words and words[0] == "DCCURRENTDENSITY":
            if words[1] != "AVERAGE" or len(words) != 3:
                raise CheckError(f"{path}: DCCURRENTDENSITY of {layer} not understood: {line.strip()}")
            values[layer] = float(words[2])
    return values


def place_box(box, x, y, orient, size):
    """A macro-relative rectangle placed at (x, y) with a DEF orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    raise CheckError(f"SRAM orientation {orient} is not read")


# Geometry

class ShapeIndex:
    """Rectangles of one layer, bucketed by x for lookup."""

    BUCKET = 20.0

    def __init__(self):
        self.buckets = {}

    def add(self, box, width, kind):
        first = int(math.floor(box[0] / self.BUCKET))
        last = int(math.floor(box[2] / self.BUCKET))
        for key in range(first, last + 1):
            self.buckets.setdefault(key, []).append((box, width, kind))

    def holding(self, point):
        x, y = point
        found = []
        for box, width, kind in self.buckets.get(int(math.floor(x / self.BUCKET)), []):
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                found.append((box, width, kind))
        return found


def within_box(point, box):
    return box[0] - SLACK <= point[0] <= box[2] + SLACK and box[1] - SLACK <= point[1] <= box[3] + SLACK


# Check

def read_rows(path):
    """Rows of a current file: (layer0, x0, y0, layer1, x1, y1, amperes)."""
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CheckError(f"{path}: header not understood: {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7 or row[0] not in LAYER_ORDER or row[3] not in LAYER_ORDER:
                raise CheckError(f"{path}:{number}: row not understood: {row}")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{path}:{number}: row not understood: {row}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: value not finite: {row}")
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4], number))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def check_net(net, rows, wires, placed, vias, sram_shapes, scale):
    """Worst items per layer and via layer, and the faults, for one net."""
    shapes = {}
    for layer, box, width in wires:
        shapes.setdefault(layer, ShapeIndex()).add(box, width, "grid")
    for layer, box in sram_shapes:
        width = min(box[2] - box[0], box[3] - box[1])
        shapes.setdefault(layer, ShapeIndex()).add(box, width, "SRAM pin")
    # Placed vias by cut layer, bucketed by x, with the reach as margin
    via_index = {}
    for number, (name, x, y) in enumerate(placed):
        index = via_index.setdefault(vias[name]["cut"], ShapeIndex())
        index.add((x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH), 0, (number, x, y))
    worst = {}
    faults = []
    reach_used = 0.0
    in_cell_pins = {}
    via_current = {}
    via_rows = {}
    for layer0, x0, y0, layer1, x1, y1, amperes, number in rows:
        current_ma = abs(amperes) * 1000.0
        if layer0 == layer1:
            holding = [item for item in (shapes[layer0].holding((x0, y0)) if layer0 in shapes else [])
                       if within_box((x1, y1), item[0])]
            if holding:
                box, width, kind = min(holding, key=lambda item: item[1])
                limit = wire_limit_ma(layer0, width) * scale
                where = f"{kind} {width:.2f} um wide"
            else:
                width = MIN_WIDTH[layer0]
                limit = wire_limit_ma(layer0, width) * scale
                where = "in a cell's supply pin, narrow-line limit"
                in_cell_pins[layer0] = in_cell_pins.get(layer0, 0) + 1
            ratio = current_ma / limit
            item = (ratio, current_ma, limit, f"({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}) {where}")
            key = layer0
        else:
            pair = tuple(sorted((layer0, layer1), key=LAYER_ORDER.index))
            cut = CUT_BETWEEN.get(pair)
            if cut is None:
                raise CheckError(f"{net} row {number}: {layer0} to {layer1} is no via")
            # The model's via nodes lie on its own node grid, near the via: the nearest via of
            # the cut layer to either node takes the row
            index = via_index.get(cut)
            candidates = []
            if index is not None:
                for point in ((x0, y0), (x1, y1)):
                    for _, _, (via_number, vx, vy) in index.holding(point):
                        distance = abs(point[0] - vx) + abs(point[1] - vy)
                        if distance <= VIA_REACH:
                            candidates.append((distance, via_number))
            if not candidates:
                faults.append(f"{net} row {number}: {cut} at ({x0:.3f}, {y0:.3f}) has no via of the DEF within {VIA_REACH} um")
                continue
            reach_used = max(reach_used, min(candidates)[0])
            found = min(candidates)[1]
            via_current[found] = via_current.get(found, 0.0) + current_ma
            via_rows[found] = via_rows.get(found, 0) + 1
            continue
        if key not in worst or item[0] > worst[key][0]:
            worst[key] = item
        if ratio > 1.0:
            faults.append(f"{net} {key} {item[3]}: {current_ma:.4f} mA over {limit:.4f} mA")
    # Vias: each via's rows add up; the cuts share the sum
    strap_current = {}
    for via_number, current_ma in via_current.items():
        name, x, y = placed[via_number]
        via = vias[name]
        per_cut = current_ma / via["cuts"]
        limit = CUT_LIMITS[via["cut"]] * scale
        ratio = per_cut / limit
        item = (ratio, per_cut, limit, f"{name} at ({x:.3f}, {y:.3f}), {via['cuts']} cuts, "
                f"{current_ma:.4f} mA from {via_rows[via_number]} row{'s' if via_rows[via_number] > 1 else ''}")
        key = via["cut"]
        if key not in worst or ratio > worst[key][0]:
            worst[key] = item
        if ratio > 1.0:
            faults.append(f"{net} {key} {item[3]}: {per_cut:.4f} mA a cut over {limit:.4f} mA")
        if via["top"] == "TopMetal1":
            strap_current[via_number] = (x, y, current_ma)
    # TopMetal1 straps fed at one end: each carries the sum of its TopVia1 currents
    straps = [(box, width) for layer, box, width in wires if layer == "TopMetal1"]
    strap_sum = {}
    for x, y, current_ma in strap_current.values():
        for number, (box, width) in enumerate(straps):
            if within_box((x, y), box):
                strap_sum[number] = strap_sum.get(number, 0.0) + current_ma
    for number, total in strap_sum.items():
        box, width = straps[number]
        limit = wire_limit_ma("TopMetal1", width) * scale
        ratio = total / limit
        item = (ratio, total, limit, f"strap x {box[0]:.2f} to {box[2]:.2f} um, y {box[1]:.2f} to {box[3]:.2f} um, "
                f"{width:.2f} um wide, fed at one end")
        key = "TopMetal1, fed at one end (bound)"
        if key not in worst or ratio > worst[key][0]:
            worst[key] = item
        if ratio > 1.0:
            faults.append(f"{net} {key} {item[3]}: {total:.4f} mA over {limit:.4f} mA")
    total_ma = sum(current_ma for x, y, current_ma in strap_current.values())
    return worst, faults, in_cell_pins, total_ma, len(via_current), len(placed), reach_used


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", default=None)
    parser.add_argument("--sram-lef", action="append", default=None)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--report", default=None)
    parser.add_argument("currents", nargs="+")
    args = parser.parse_args(argv[1:])
    lines = []
    faults = []
    try:
        if not (args.scale > 0 and math.isfinite(args.scale)):
            raise CheckError(f"scale {args.scale} is not a positive number")
        flow_home = os.environ.get("FLOW_HOME", "")
        pdk_root = os.environ.get("PDK_ROOT", "")
        tech_lef = args.tech_lef or os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
        sram_lefs = args.sram_lef or [
            os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", name + ".lef")
            for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]

        # Cross check of the table against the technology LEF
        lef_values = read_lef_current_densities(tech_lef)
        table = {layer: limits[0] for layer, limits in WIRE_LIMITS.items()}
        table.update(CUT_LIMITS)
        compared = 0
        for layer, value in sorted(table.items()):
            if layer not in lef_values:
                continue
            compared += 1
            if abs(lef_values[layer] - value) > 1e-9:
                faults.append(f"{layer}: {value} in the process specification, {lef_values[layer]} in {tech_lef}")
        if compared == 0:
            raise CheckError(f"{tech_lef} gives no DCCURRENTDENSITY")
        missing = sorted(set(table) - set(lef_values))
        lines.append(f"technology LEF {tech_lef}: DCCURRENTDENSITY of {compared} layers, "
                     + ("all equal to the process specification" if not faults else f"{len(faults)} differ")
                     + (f"; none given for {', '.join(missing)}" if missing else ""))

        # Layout
        units, sections = def_sections(args.def_path, ["VIAS", "COMPONENTS", "SPECIALNETS"])
        vias = parse_vias(sections["VIAS"], units)
        nets = parse_special_wires(sections["SPECIALNETS"], units, vias)
        macros = {}
        for path in sram_lefs:
            name, size, pins = read_macro_pins(path)
            macros[name] = (size, pins)
        srams = parse_sram_placements(sections["COMPONENTS"], units, macros)
        if not srams:
            raise CheckError(f"{args.def_path}: no SRAM placed")

        lines.append(f"limits: SG13G2 Process Specification Rev. 1.2, section 2.15, 11 years at 105 C, scaled by {args.scale:g}")
        header = f"{'net':<4} {'layer':<34} {'worst mA':>10} {'limit mA':>10} {'ratio':>8}  where"
        for path in args.currents:
            net = os.path.basename(path).split(".")[0]
            if net not in SUPPLY_NETS or net not in nets:
                raise CheckError(f"{path}: net {net} is not a supply net of the DEF")
            rows = read_rows(path)
            wires, placed = nets[net]
            sram_shapes = []
            for master, x, y, orient in srams:
                size, pins = macros[master]
                for pin in SRAM_SUPPLY_PINS[net]:
                    if pin not in pins:
                        raise CheckError(f"{master} has no pin {pin}")
                    for layer, box in pins[pin]:
                        sram_shapes.append((layer, place_box(box, x, y, orient, size)))
            worst, net_faults, in_cell_pins, total_ma, matched, placed_count, reach_used = check_net(
                net, rows, wires, placed, vias, sram_shapes, args.scale)
            faults.extend(net_faults)
            lines.append("")
            lines.append(f"{net}: {len(rows)} rows of {path}; {len(wires)} wires and {placed_count} vias in the DEF, "
                         f"{matched} vias carry rows, each row within {reach_used:.3f} um of its via; {total_ma:.3f} mA through TopVia1")
            if in_cell_pins:
                lines.append(f"{net}: segments in no grid or SRAM shape (cell pins), held to the narrow-line limit: "
                             + ", ".join(f"{layer} {count}" for layer, count in sorted(in_cell_pins.items())))
            lines.append(header)
            order = LAYER_ORDER + list(CUT_LIMITS) + ["TopMetal1, fed at one end (bound)"]
            for key in sorted(worst, key=lambda name: order.index(name) if name in order else len(order)):
                ratio, current_ma, limit, where = worst[key]
                unit = " a cut" if key in CUT_LIMITS else ""
                lines.append(f"{net:<4} {key + unit:<34} {current_ma:>10.4f} {limit:>10.4f} {ratio:>8.4f}  {where}")
    except (CheckError, ValueError, IndexError, KeyError) as error:
        print("\n".join(lines))
        print(f"ERROR: {error}")
        print("current-density: fail")
        return 1
    lines.append("")
    lines.append(f"faults: {len(faults)}")
    lines.extend(faults[:50])
    if len(faults) > 50:
        lines.append(f"... {len(faults) - 50} more")
    lines.append("current-density: " + ("fail" if faults else "pass"))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
