"""Pin table of an abstract LEF macro, and its comparison with a reference table.

The table is plain text. Header lines start with '#': the generator, the command, the input file
and its SHA-256, and a note that obstructions (OBS) are left out. Data lines follow:

    UNITS DATABASE MICRONS <n>
    MACRO <name>
    SIZE <width> BY <height>
    PIN <name> <DIRECTION> <USE> <layer> <x1> <y1> <x2> <y2>

There is one PIN line per port rectangle, supply pins included, with every shape. Coordinates are
in microns, relative to the macro's lower-left corner (ORIGIN added), written with the precision of
the LEF's DATABASE MICRONS (3 decimals at 1000). PIN lines are sorted by pin name, layer and
coordinates. Which PORT of a pin holds a rectangle is not recorded.

Inside a PIN the script reads DIRECTION, USE, PORT, a plain LAYER and RECT, END, and the ANTENNA
statements, which it does not record. Any other statement there fails the script (exit 1, message),
as do a missing file, a LEF with no MACRO or more than one, a statement not ended by ';' on its
line, and a coordinate off the database grid. Macro statements FOREIGN, CLASS, SYMMETRY and SITE
are read and not recorded.

Usage:
    python3 scripts/lef_pin_table.py [--label TEXT] MACRO.lef TABLE
        writes the table of MACRO.lef to TABLE.
    python3 scripts/lef_pin_table.py --against REFERENCE NEW.lef REPORT
        writes the table of NEW.lef to REPORT, compares its data lines with those of the
        REFERENCE table, and appends every difference and a verdict line: a pin missing or
        added, a DIRECTION or USE changed, a rectangle missing, added or moved, a changed
        SIZE, MACRO or UNITS.
Exit 0 on a pass, 1 on a fail or an input that cannot be read.

Seen to fail (exit 1) with runs/release_1.0_pins.txt as the reference, on copies of the release 1.0
hand-off LEF (SHA-256 6526032035a7...) with:
    - apb_paddr[0]'s rectangle moved up 0.01 um (rectangle moved, Metal3 0.000 380.420 0.720
      380.620 to 0.000 380.430 0.720 380.630);
    - pin tst_so[7] deleted (pin missing);
    - the VDD TopMetal1 strap at x 60.38 um deleted (rectangle missing);
    - SIZE 3552.96 BY 888.3 changed to 3552.96 BY 888.4 (SIZE changed);
    - apb_paddr[0] turned into an output (pin changed);
    - a SHAPE statement in a pin, and a POLYGON in a port (not understood);
    - the macro removed (no MACRO);
and on a LEF path and a reference path that do not exist. It passes on the release 1.0 LEF itself.
"""

import hashlib
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

GENERATOR = "scripts/lef_pin_table.py"

# Statements before the MACRO that carry nothing recorded here
HEADER_KEYS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")

# Macro statements that carry nothing recorded here
MACRO_KEYS = ("FOREIGN", "CLASS", "SYMMETRY", "SITE")

# Pin statements that carry nothing recorded here: antenna figures
PIN_ANTENNA_KEYS = (
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
)

# Obstruction statements: read past
OBS_KEYS = ("LAYER", "RECT", "POLYGON", "VIA")


class TableError(Exception):
    """An input that cannot be read: the script fails."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def decimals_of(units):
    """Decimals that write every multiple of 1/units exactly (3 at 1000)."""
    for count in range(0, 10):
        if 10 ** count % units == 0:
            return count
    raise TableError(f"DATABASE MICRONS {units} not supported")


def to_dbu(word, units, where):
    """A LEF coordinate in database units; it must lie on the database grid."""
    try:
        value = Decimal(word) * units
    except InvalidOperation:
        raise TableError(f"{where}: '{word}' is no number")
    if value != value.to_integral_value():
        raise TableError(f"{where}: {word} is off the database grid of 1/{units} um")
    return int(value)


def statement(line, where):
    """Words of a one-line statement ended by ';'."""
    if not line.endswith(";"):
        raise TableError(f"{where}: statement not ended by ';' on its line: {line}")
    return line[:-1].split()


def read_lef(path):
    """Units, macro name, size, origin, pins and the OBS shape count of the one macro in the LEF.

    Pins: {name: {direction, use, shapes: [(layer, (x1, y1, x2, y2) in dbu)]}}.
    """
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise TableError(f"cannot read LEF {path}: {error}")
    units = None
    macro = None
    macro_ended = False
    size = None
    origin = (0, 0)
    pins = {}
    pin = None
    state = "top"  # top, units, macro, pin, port, obs, done
    layer = None
    obs_shapes = 0
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        key = words[0]
        where = f"{path}:{number}"
        # Before the macro and after it
        if state in ("top", "done"):
            if key == "UNITS" and len(words) == 1 and state == "top":
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise TableError(f"{where}: a second MACRO {words[1]}; one macro is read")
                macro = words[1]
                state = "macro"
            elif key in HEADER_KEYS and state == "top":
                statement(line, where)
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise TableError(f"{where}: line not understood outside the macro: {line}")
            continue
        if state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif key == "DATABASE":
                words = statement(line, where)
                if len(words) != 3 or words[1] != "MICRONS" or not words[2].isdigit():
                    raise TableError(f"{where}: DATABASE not understood: {line}")
                units = int(words[2])
            else:
                raise TableError(f"{where}: line not understood in UNITS: {line}")
            continue
        # Obstructions: counted, not recorded
        if state == "obs":
            if words == ["END"]:
                state = "macro"
            elif key in OBS_KEYS:
                statement(line, where)
                if key != "LAYER":
                    obs_shapes += 1
            else:
                raise TableError(f"{where}: line not understood in OBS: {line}")
            continue
        if units is None:
            raise TableError(f"{where}: no DATABASE MICRONS before the macro")
        # Macro level
        if state == "macro":
            if key in MACRO_KEYS:
                statement(line, where)
            elif key == "SIZE":
                words = statement(line, where)
                if len(words) != 4 or words[2] != "BY":
                    raise TableError(f"{where}: SIZE not understood: {line}")
                size = (to_dbu(words[1], units, where), to_dbu(words[3], units, where))
            elif key == "ORIGIN":
                words = statement(line, where)
                if len(words) != 3:
                    raise TableError(f"{where}: ORIGIN not understood: {line}")
                origin = (to_dbu(words[1], units, where), to_dbu(words[2], units, where))
            elif key == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise TableError(f"{where}: pin {words[1]} twice")
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro]:
                macro_ended = True
                state = "done"
            else:
                raise TableError(f"{where}: line not understood in the macro: {line}")
            continue
        # Port level
        if state == "port":
            if key == "LAYER":
                # A plain LAYER only: SPACING, DESIGNRULEWIDTH and the rest are not read
                words = statement(line, where)
                if len(words) != 2:
                    raise TableError(f"{where}: port LAYER not understood: {line}")
                layer = words[1]
            elif key == "RECT":
                # A plain RECT only: MASK and ITERATE are not read
                words = statement(line, where)
                if len(words) != 5:
                    raise TableError(f"{where}: port RECT not understood: {line}")
                if layer is None:
                    raise TableError(f"{where}: RECT before a LAYER")
                x1, y1, x2, y2 = (to_dbu(word, units, where) for word in words[1:])
                box = (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                       max(x1, x2) + origin[0], max(y1, y2) + origin[1])
                pin["shapes"].append((layer, box))
            elif words == ["END"]:
                state = "pin"
                layer = None
            else:
                # POLYGON, VIA and CLASS are not recorded, so they fail rather than pass unseen
                raise TableError(f"{where}: port statement not understood in pin {pin['name']}: {line}")
            continue
        # Pin level
        if key == "DIRECTION":
            words = statement(line, where)
            if len(words) != 2:
                raise TableError(f"{where}: DIRECTION not understood: {line}")
            pin["direction"] = words[1]
        elif key == "USE":
            words = statement(line, where)
            if len(words) != 2:
                raise TableError(f"{where}: USE not understood: {line}")
            pin["use"] = words[1]
        elif key in PIN_ANTENNA_KEYS:
            statement(line, where)
        elif words == ["PORT"]:
            state = "port"
        elif words == ["END", pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
            state = "macro"
        else:
            raise TableError(f"{where}: pin statement not understood in pin {pin['name']}: {line}")
    # Whole file read: every block closed
    if macro is None:
        raise TableError(f"{path}: no MACRO")
    if not macro_ended:
        raise TableError(f"{path}: macro {macro} not ended")
    if size is None:
        raise TableError(f"{path}: macro {macro} has no SIZE")
    if not pins:
        raise TableError(f"{path}: macro {macro} has no PIN")
    for entry in pins.values():
        # LEF defaults: USE SIGNAL; DIRECTION has none worth assuming
        if entry["direction"] is None:
            raise TableError(f"{path}: pin {entry['name']} has no DIRECTION")
        if entry["use"] is None:
            entry["use"] = "SIGNAL"
        if not entry["shapes"]:
            raise TableError(f"{path}: pin {entry['name']} has no rectangle")
    return units, macro, size, origin, pins, obs_shapes


def table_lines(units, macro, size, pins):
    """Data lines of the table, sorted."""
    places = decimals_of(units)

    def um(dbu):
        return f"{Decimal(dbu) / units:.{places}f}"

    lines = [
        f"UNITS DATABASE MICRONS {units}",
        f"MACRO {macro}",
        f"SIZE {um(size[0])} BY {um(size[1])}",
    ]
    rows = []
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            rows.append((name, layer, box, pin["direction"], pin["use"]))
    # Sorted by pin name, layer, then coordinates as numbers
    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    for name, layer, box, direction, use in rows:
        lines.append(f"PIN {name} {direction} {use} {layer} " + " ".join(um(value) for value in box))
    return lines


def make_table(lef_path, label, command):
    """Header and data lines of the table of the LEF."""
    units, macro, size, origin, pins, obs_shapes = read_lef(lef_path)
    data = table_lines(units, macro, size, pins)
    shapes = len(data) - 3
    header = [
        f"# Pin table written by {GENERATOR}; do not edit.",
        f"# command: {command}",
    ]
    if label:
        header.append(f"# label: {label}")
    header += [
        f"# input: {lef_path}, SHA-256 {sha256(lef_path)}",
        f"# macro {macro}: {len(pins)} pins, {shapes} port rectangles, ORIGIN added "
        f"({origin[0] / units} {origin[1] / units} um)",
        f"# obstructions (OBS) left out: {obs_shapes} shapes; ANTENNA statements left out",
        "# columns: PIN name DIRECTION USE layer x1 y1 x2 y2 (um)",
    ]
    return header, data


def read_table(path):
    """Data lines of a table written by this script."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise TableError(f"cannot read reference table {path}: {error}")
    if not lines or not lines[0].startswith(f"# Pin table written by {GENERATOR}"):
        raise TableError(f"{path}: not a table written by {GENERATOR}")
    data = [line for line in lines if line and not line.startswith("#")]
    keys = [line.split()[0] for line in data]
    for needed in ("UNITS", "MACRO", "SIZE", "PIN"):
        if needed not in keys:
            raise TableError(f"{path}: no {needed} line")
    for line in data:
        words = line.split()
        if words[0] == "PIN" and len(words) != 9:
            raise TableError(f"{path}: PIN line not understood: {line}")
        if words[0] not in ("UNITS", "MACRO", "SIZE", "PIN"):
            raise TableError(f"{path}: line not understood: {line}")
    return data


def by_pin(data):
    """PIN lines of a table: {name: (direction, use, Counter of (layer, box))}."""
    pins = {}
    for line in data:
        words = line.split()
        if words[0] != "PIN":
            continue
        name, direction, use, layer = words[1:5]
        box = " ".join(words[5:9])
        if name not in pins:
            pins[name] = (set(), Counter())
        pins[name][0].add((direction, use))
        pins[name][1][(layer, box)] += 1
    return pins


def compare(reference, new):
    """Differences between two tables' data lines, one line each."""
    faults = []
    # Macro-level lines
    for key in ("UNITS", "MACRO", "SIZE"):
        old_line = [line for line in reference if line.startswith(key + " ")]
        new_line = [line for line in new if line.startswith(key + " ")]
        if old_line != new_line:
            faults.append(f"{key} changed: reference '{' | '.join(old_line)}', new '{' | '.join(new_line)}'")
    old_pins = by_pin(reference)
    new_pins = by_pin(new)
    for name in sorted(set(old_pins) - set(new_pins)):
        count = sum(old_pins[name][1].values())
        faults.append(f"pin missing: {name} (rectangles in the reference: {count})")
    for name in sorted(set(new_pins) - set(old_pins)):
        count = sum(new_pins[name][1].values())
        faults.append(f"pin added: {name} (rectangles: {count})")
    for name in sorted(set(old_pins) & set(new_pins)):
        old_kind, old_boxes = old_pins[name]
        new_kind, new_boxes = new_pins[name]
        if old_kind != new_kind:
            old_text = ", ".join(" ".join(kind) for kind in sorted(old_kind))
            new_text = ", ".join(" ".join(kind) for kind in sorted(new_kind))
            faults.append(f"pin changed: {name} DIRECTION USE {old_text} in the reference, {new_text} new")
        missing = sorted((old_boxes - new_boxes).elements())
        added = sorted((new_boxes - old_boxes).elements())
        # A rectangle missing and one added on the same layer of a pin are reported as one moved
        layers = sorted({layer for layer, _ in missing} | {layer for layer, _ in added})
        for layer in layers:
            gone = [box for shape_layer, box in missing if shape_layer == layer]
            came = [box for shape_layer, box in added if shape_layer == layer]
            if len(gone) == len(came):
                for old_box, new_box in zip(gone, came):
                    faults.append(f"rectangle moved: {name} {layer} {old_box} to {new_box}")
            else:
                for box in gone:
                    faults.append(f"rectangle missing: {name} {layer} {box}")
                for box in came:
                    faults.append(f"rectangle added: {name} {layer} {box}")
    return faults


def main(argv):
    args = argv[1:]
    label = None
    reference_path = None
    if len(args) >= 2 and args[0] == "--label":
        label = args[1]
        args = args[2:]
    elif len(args) >= 2 and args[0] == "--against":
        reference_path = args[1]
        args = args[2:]
    if len(args) != 2:
        print(__doc__)
        print("lef_pin_table: fail (arguments not understood)")
        return 1
    lef_path, out_path = args
    # The command as run, for the header
    command = "python3 " + " ".join(f"'{arg}'" if " " in arg else arg for arg in argv)
    verdict_name = "lef_pin_table" if reference_path is None else "check_lef_release"
    try:
        if not os.path.isfile(lef_path):
            raise TableError(f"cannot read LEF {lef_path}: no such file")
        header, data = make_table(lef_path, label, command)
        reference = read_table(reference_path) if reference_path else None
    except (TableError, OSError) as error:
        print(f"ERROR: {error}")
        print(f"{verdict_name}: fail")
        return 1
    # Table mode
    if reference is None:
        with open(out_path, "w") as handle:
            handle.write("\n".join(header + data) + "\n")
        print(f"{out_path}: {len(data) - 3} port rectangles of macro {data[1].split()[1]}")
        print(f"{verdict_name}: pass")
        return 0
    # Comparison mode: the new table, then the differences and the verdict
    faults = compare(reference, data)
    summary = [
        f"# comparison with {reference_path}, SHA-256 {sha256(reference_path)}",
        f"# reference: {sum(1 for line in reference if line.startswith('PIN '))} port rectangles; "
        f"new: {sum(1 for line in data if line.startswith('PIN '))} port rectangles",
        f"# differences: {len(faults)}",
    ] + [f"# {fault}" for fault in faults]
    summary.append(f"# {verdict_name}: " + ("fail" if faults else "pass"))
    with open(out_path, "w") as handle:
        handle.write("\n".join(header + data + summary) + "\n")
    for line in summary:
        print(line[2:])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
