"""Pins of the hand-off abstract LEF against the routed DEF.

Every pin of the LEF macro must be a pin of the DEF, and every DEF pin a LEF pin, with the same
direction and use. On each layer every LEF rectangle must lie within a DEF pin shape of that layer,
and every DEF pin shape must hold at least one LEF rectangle. The macro's size must be the DEF's
die. A line that is not understood, a missing file or a missing section fails the check.

Usage: python3 scripts/check_lef_pins.py HANDOFF.lef FINAL.def [REPORT]
Exit 0 on a pass, 1 on a fail.

Seen to fail on copies of the hand-off LEF of the reference layout of 2026-12-23: apb_paddr[0]
moved up 1 um (its LEF shape in no DEF shape, its DEF shape holding no LEF shape), tst_so[7]
deleted (in the DEF, missing from the LEF), apb_prdata[0] turned into an input, and an unknown
statement in a pin; and on a LEF path that does not exist.
"""

import sys

# Coordinates are compared in database units of the DEF
TOLERANCE_DBU = 0

# Orientations of a placed DEF pin: (x, y) -> (x', y')
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Statements of a LEF pin and port that carry nothing compared here
LEF_PIN_IGNORED = ("ANTENNA", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                   "GROUNDSENSITIVITY", "PROPERTY")


class CheckError(Exception):
    """A fault in an input: the check fails."""


def read_lef(path):
    """Macro size and pins of the abstract LEF: {name: {direction, use, shapes: [(layer, box)]}}."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error}")
    units = None
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    depth_units = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        where = f"{path}:{number}"
        # Header
        if macro is None:
            if key == "UNITS":
                depth_units = True
            elif depth_units and key == "DATABASE":
                units = float(words[2])
            elif depth_units and line == "END UNITS":
                depth_units = False
            elif key == "MACRO":
                macro = words[1]
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END"):
                pass
            else:
                raise CheckError(f"{where}: line not understood before the macro: {line}")
            continue
        # Obstructions: read past them
        if in_obs:
            if line == "END":
                in_obs = False
            elif key not in ("LAYER", "RECT", "POLYGON", "VIA"):
                raise CheckError(f"{where}: line not understood in OBS: {line}")
            continue
        # Macro level
        if pin is None:
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                pass
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) == 2 and words[1] == macro:
                macro = macro + " (ended)"
            elif key == "END" and len(words) == 2 and words[1] == "LIBRARY":
                pass
            else:
                raise CheckError(f"{where}: line not understood in the macro: {line}")
            continue
        # Pin level
        if in_port:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise CheckError(f"{where}: RECT not understood: {line}")
                x1, y1, x2, y2 = (float(value) for value in values)
                if layer is None:
                    raise CheckError(f"{where}: RECT before a LAYER")
                pin["shapes"].append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
            elif key == "CLASS":
                pass
            elif line == "END":
                in_port = False
                layer = None
            else:
                # POLYGON and VIA shapes are not compared, so they fail rather than pass unseen
                raise CheckError(f"{where}: port statement not understood: {line}")
            continue
        if key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key.startswith(LEF_PIN_IGNORED):
            pass
        elif key == "END" and len(words) == 2 and words[1] == pin["name"]:
            if pin["name"] in pins:
                raise CheckError(f"{where}: pin {pin['name']} twice")
            pins[pin["name"]] = pin
            pin = None
        else:
            raise CheckError(f"{where}: pin statement not understood: {line}")
    if macro is None:
        raise CheckError(f"{path}: no MACRO")
    if not macro.endswith("(ended)"):
        raise CheckError(f"{path}: macro {macro} not ended")
    if units is None:
        raise CheckError(f"{path}: no DATABASE MICRONS in UNITS")
    if size is None:
        raise CheckError(f"{path}: macro has no SIZE")
    if pin is not None or in_port:
        raise CheckError(f"{path}: pin {pin['name']} not ended")
    return size, pins


def def_statements(path):
    """DIEAREA, UNITS and the statements of the PINS section of a DEF, read up to END PINS."""
    units = None
    die = None
    declared = None
    statements = []
    current = []
    in_pins = False
    line = ""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    with handle:
        for raw in handle:
            line = raw.strip()
            if not in_pins:
                words = line.rstrip(";").split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: DIEAREA is no rectangle: {line}")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            current.extend(line.split())
            if line.endswith(";"):
                statements.append(current)
                current = []
    if declared is None:
        raise CheckError(f"{path}: no PINS section")
    if not line.startswith("END PINS"):
        raise CheckError(f"{path}: PINS section not ended")
    if current:
        raise CheckError(f"{path}: PINS section ends inside a statement")
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA before PINS")
    if len(statements) != declared:
        raise CheckError(f"{path}: PINS {declared} declared, {len(statements)} read")
    return units, die, statements


def read_def(path):
    """Die and pins of the DEF: {name: {direction, use, shapes: [(layer, box in dbu)]}}."""
    units, die, statements = def_statements(path)
    pins = {}
    for words in statements:
        text = " ".join(words)
        if words[0] != "-" or words[-1] != ";":
            raise CheckError(f"{path}: pin statement not understood: {text}")
        name = words[1]
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        port = None
        index = 2
        tokens = words[:-1]
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"{path}: pin {name}: '{tokens[index]}' not understood in: {text}")
            key = tokens[index + 1]
            index += 2
            if key in ("NET", "SPECIAL"):
                index += 1 if key == "NET" else 0
            elif key == "DIRECTION":
                pin["direction"] = tokens[index]
                index += 1
            elif key == "USE":
                pin["use"] = tokens[index]
                index += 1
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                layer = tokens[index]
                index += 1
                # Options of a shape: MASK n, SPACING d, DESIGNRULEWIDTH d
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                group = tokens[index:index + 8]
                if len(group) != 8 or group[0] != "(" or group[3] != ")" or group[4] != "(" or group[7] != ")":
                    raise CheckError(f"{path}: pin {name}: shape not understood in: {text}")
                box = (int(group[1]), int(group[2]), int(group[5]), int(group[6]))
                port["shapes"].append((layer, box))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                group = tokens[index:index + 5]
                if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENT:
                    raise CheckError(f"{path}: pin {name}: placement not understood in: {text}")
                if port is None:
                    raise CheckError(f"{path}: pin {name}: placement before any shape")
                port["place"] = (int(group[1]), int(group[2]), group[4])
                index += 5
            else:
                # POLYGON, VIA and the rest are not compared, so they fail rather than pass unseen
                raise CheckError(f"{path}: pin {name}: '+ {key}' not understood")
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"{path}: pin {name}: a port without placement")
            px, py, orient = port["place"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                ax, ay = ORIENT[orient](x1, y1)
                bx, by = ORIENT[orient](x2, y2)
                box = (min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py)
                pin["shapes"].append((layer, box))
        if not pin["shapes"]:
            raise CheckError(f"{path}: pin {name} has no shape")
        if name in pins:
            raise CheckError(f"{path}: pin {name} twice")
        pins[name] = pin
    return units, die, pins


def within(inner, outer):
    """Whether box inner lies inside box outer, to the tolerance."""
    return (inner[0] >= outer[0] - TOLERANCE_DBU and inner[1] >= outer[1] - TOLERANCE_DBU
            and inner[2] <= outer[2] + TOLERANCE_DBU and inner[3] <= outer[3] + TOLERANCE_DBU)


def compare(lef_size, lef_pins, units, die, def_pins):
    """Faults found, one line each."""
    faults = []
    die_size = ((die[2] - die[0]), (die[3] - die[1]))
    lef_size_dbu = (round(lef_size[0] * units), round(lef_size[1] * units))
    if lef_size_dbu != die_size:
        faults.append(f"macro size {lef_size[0]} x {lef_size[1]} um, DEF die {die_size[0] / units} x {die_size[1] / units} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF, missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF, missing from the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"{name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"{name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        if not lef_pin["shapes"]:
            faults.append(f"{name}: no shape in the LEF")
        lef_boxes = []
        for layer, box in lef_pin["shapes"]:
            lef_boxes.append((layer, tuple(round(value * units) for value in box)))
        for layer, box in lef_boxes:
            if not any(layer == def_layer and within(box, def_box) for def_layer, def_box in def_pin["shapes"]):
                faults.append(f"{name}: LEF shape on {layer} {[value / units for value in box]} lies in no DEF shape of that layer")
        for layer, box in def_pin["shapes"]:
            if not any(layer == lef_layer and within(lef_box, box) for lef_layer, lef_box in lef_boxes):
                faults.append(f"{name}: DEF shape on {layer} {[value / units for value in box]} holds no LEF shape")
    return faults


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 1
    lef_path, def_path = argv[1], argv[2]
    report_path = argv[3] if len(argv) == 4 else None
    try:
        lef_size, lef_pins = read_lef(lef_path)
        units, die, def_pins = read_def(def_path)
    except (CheckError, ValueError, IndexError) as error:
        print(f"ERROR: {error}")
        print("check_lef_pins: fail")
        return 1
    if not def_pins:
        print(f"ERROR: {def_path} has no pins")
        print("check_lef_pins: fail")
        return 1
    faults = compare(lef_size, lef_pins, units, die, def_pins)
    layers = {}
    for pin in def_pins.values():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    lines = [
        f"LEF {lef_path}: {len(lef_pins)} pins, {sum(len(pin['shapes']) for pin in lef_pins.values())} shapes",
        f"DEF {def_path}: {len(def_pins)} pins, {sum(layers.values())} shapes ("
        + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) + ")",
        f"faults: {len(faults)}",
    ] + faults[:50]
    if len(faults) > 50:
        lines.append(f"... {len(faults) - 50} more")
    lines.append("check_lef_pins: " + ("fail" if faults else "pass"))
    text = "\n".join(lines)
    print(text)
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
