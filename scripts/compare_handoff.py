"""What differs between two sets of hand-off views of sundog_ebc, view by view.

Usage: python3 scripts/compare_handoff.py OLD_DIR NEW_DIR REPORT

OLD_DIR and NEW_DIR each hold the 31 views that 'make handoff' writes and this script compares (the
list of scripts/handoff_manifest.py less the spare cells). The Liberty models are one a grade and
corner: sundog_ebc_CORNER.lib at 142.9 MHz and sundog_ebc_160_CORNER.lib at 160 MHz. The constraints
are one file a grade, mode and corner: sundog_ebc_MODE_CORNER.sdc at 142.9 MHz and
sundog_ebc_MODE_160_CORNER.sdc at 160 MHz, named as the mode SDCs flow/MODE.sdc and
flow/MODE_160.sdc. OLD_DIR may lack the 160 MHz files (a folder from before the hand-off held both
grades); the summary then lists them as new. A folder of
release 1.3 or earlier holds one constraint file a mode (sundog_ebc_MODE.sdc) in place of one a mode
and corner; its file then stands for each corner of that mode, and the summary says so. REPORT gets a summary table, one line a view, then one section a view:

- LEF: macro SIZE; pin names, directions and uses; pin shapes (pins whose shapes differ, count of
  differing shapes); antenna attributes; OBS shapes per layer.
- Liberty, each corner: library and cell name; pin names and directions; pin capacitances (largest
  relative change); other pin attributes; timing arcs as related_pin/pin/timing_type triples (added,
  removed); for arcs in both, the largest change of the first table value of cell_rise/cell_fall and
  of rise_constraint/fall_constraint, with its pin; area; leakage.
- SDC, each mode and corner: lines added and removed, after joining continued lines and dropping blank lines,
  comments and lines that carry a date or a commit. Lines that differ only in their -reference_pin
  are counted by reference pin pair; the other lines are listed.
- Netlist: module ports; instance count by cell type where it changed; flop count; count of
  sg13g2_slgcp_1.
- Scan chain description: chain count, length per chain, lockup count, scanned flops added and
  removed.
- GDS and SPEF: size and SHA-256 only.

The script fails (exit 1, a line starting with ERROR) on a view missing or empty in either folder and
on a view it cannot parse: an unknown LEF statement, a Liberty or netlist file that ends inside a
group or statement, a scan chain line of unknown form. It does not fail because views differ. A
failed run removes REPORT if it exists, so that no earlier report stands for it.

Seen to fail, each time with release 1.0's hand-off folder as OLD_DIR and a copy of it as NEW_DIR,
exit 1 and no report written:
- the copy without sundog_ebc_shift.sdc: "ERROR: views missing or empty in ...: sundog_ebc_shift.sdc";
- sundog_ebc_typ.lib cut after its first 1,000,000 bytes, inside a values string: "ERROR:
  sundog_ebc_typ.lib: line 24452: cannot read '"-0.66503,-0.6' (an unclosed comment or string?)";
- sundog_ebc_typ.lib cut after its line 24,446, between two timing groups: "ERROR:
  sundog_ebc_typ.lib: the file ends inside group pin opened at line 24415".
Seen to report, on a copy altered in each view that it parses (a pin shape moved, a pin direction, an
OBS shape added; a capacitance, a first delay value, an arc removed and the area in the slow model;
the clk_apb reference pin and one added line in the func constraints; two sg13g2_slgcp_1 added and
one sg13g2_buf_1 removed; chain 7 one flop shorter and one lockup fewer; one byte added to the GDS):
each change in its section, and the other views equal.
"""

import collections
import datetime
import hashlib
import os
import re
import subprocess
import sys

DESIGN = "sundog_ebc"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture"]
# Grades of the constraints, by the suffix of their mode SDCs: none at 142.9 MHz (flow/func.sdc), _160
# at 160 MHz (flow/func_160.sdc)
GRADE_SUFFIXES = ["", "_160"]

# Items listed in full up to this many; beyond it the report gives the count and the first ones.
LIST_MAX = 40

# Flip-flop cells of the kit: the cells its Liberty gives an ff group (sg13g2_dfrbp_*, dfrbpq_*,
# sdfbbp_*, sdfrbp_*, sdfrbpq_*). Latches (sg13g2_dl*) and clock gates (sg13g2_lgcp_*, slgcp_*) are
# not flops.
FLOP_CELL = re.compile(r"^sg13g2_s?df")
SCAN_CLOCK_GATE = "sg13g2_slgcp_1"


class ViewError(Exception):
    """A view that is missing or cannot be parsed; the message names the file."""


def views():
    """Each view as (file name, kind), in the order of the hand-off list."""
    listed = [(f"{DESIGN}.gds", "gds"), (f"{DESIGN}.lef", "lef")]
    for suffix in GRADE_SUFFIXES:
        for corner in CORNERS:
            listed.append((f"{DESIGN}{suffix}_{corner}.lib", "lib"))
    listed.append((f"{DESIGN}.v", "netlist"))
    for corner in CORNERS:
        listed.append((f"{DESIGN}_{corner}.spef", "spef"))
    for suffix in GRADE_SUFFIXES:
        for mode in MODES:
            for corner in CORNERS:
                listed.append((f"{DESIGN}_{mode}{suffix}_{corner}.sdc", "sdc"))
    listed.append((f"{DESIGN}_scan_chains.txt", "scan"))
    return listed


def new_grade_view(name):
    """True for a 160 MHz model or constraint file, which a folder from before the hand-off held both
    grades lacks."""
    corners = "|".join(CORNERS)
    if re.fullmatch(rf"{DESIGN}_160_({corners})\.lib", name):
        return True
    return re.fullmatch(rf"{DESIGN}_({'|'.join(MODES)})_160_({corners})\.sdc", name) is not None


def present(folder, name):
    path = view_path(folder, name)
    return os.path.isfile(path) and os.path.getsize(path) > 0


def view_path(folder, name):
    """Path of a view in a folder. A constraint file of a mode and corner that the folder lacks is
    read from the folder's one file of that mode (releases 1.3 and earlier), if it has one."""
    path = os.path.join(folder, name)
    match = re.fullmatch(rf"{DESIGN}_({'|'.join(MODES)})_({'|'.join(CORNERS)})\.sdc", name)
    if match and not os.path.isfile(path):
        mode_file = os.path.join(folder, f"{DESIGN}_{match.group(1)}.sdc")
        if os.path.isfile(mode_file):
            return mode_file
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except UnicodeDecodeError as error:
        raise ViewError(f"{os.path.basename(path)}: not UTF-8 text ({error})")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def shorten(items, limit=LIST_MAX):
    """Items joined by commas, cut to the first `limit` with the count of the rest."""
    items = list(items)
    if len(items) <= limit:
        return ", ".join(items)
    return ", ".join(items[:limit]) + f", ... ({len(items) - limit} more)"


def fmt_int(value):
    return f"{value:,}"


# ---------------------------------------------------------------------------------------------------
# LEF

# Statements that open or close a block and carry no semicolon.
LEF_BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS"}
# Statements taken as they stand (compared as part of the file, not reported on their own).
LEF_HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE"}
LEF_MACRO_WORDS = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
LEF_SHAPE_WORDS = {"RECT", "POLYGON", "VIA"}


def lef_statements(path):
    """(line number, words) for each statement; a statement that needs a semicolon may span lines."""
    text = read_text(path)
    pending = []
    start = 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not pending:
            start = number
        pending.extend(line.split())
        first = pending[0]
        if first in LEF_BLOCK_WORDS or pending[-1] == ";" or pending[-1].endswith(";"):
            words = [word for word in " ".join(pending).replace(";", " ; ").split()]
            if words[-1] == ";":
                words = words[:-1]
            yield start, words
            pending = []
    if pending:
        raise ViewError(f"{os.path.basename(path)}: the file ends inside a statement begun at line {start}")


def parse_lef(path):
    """Macro size, pins (direction, use, shapes, antenna lines) and OBS shapes per layer."""
    name = os.path.basename(path)
    macro = None
    size = None
    pins = {}
    obs = collections.Counter()
    state = "top"          # top, macro, pin, port, obs, units
    pin = None
    layer = None
    ended = False

    def fail(number, words, why):
        raise ViewError(f"{name}: line {number}: {why}: {' '.join(words)}")

    for number, words in lef_statements(path):
        word = words[0]
        if ended:
            fail(number, words, "statement after END LIBRARY")
        if state == "top":
            if word in LEF_HEADER_WORDS:
                continue
            if word == "UNITS":
                state = "units"
            elif word == "MACRO":
                if macro is not None:
                    fail(number, words, "a second MACRO")
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                fail(number, words, "unknown statement")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif word != "DATABASE":
                fail(number, words, "unknown statement in UNITS")
        elif state == "macro":
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(number, words, "SIZE not of the form SIZE w BY h")
                size = (float(words[1]), float(words[3]))
            elif word in LEF_MACRO_WORDS:
                continue
            elif word == "PIN":
                pin = words[1]
                if pin in pins:
                    fail(number, words, "pin given twice")
                pins[pin] = {"direction": None, "use": None, "shapes": collections.Counter(),
                             "antenna": []}
                state = "pin"
            elif word == "OBS":
                state = "obs"
                layer = None
            elif word == "END":
                if words[1:] != [macro]:
                    fail(number, words, f"END does not close MACRO {macro}")
                state = "top"
            else:
                fail(number, words, "unknown statement in MACRO")
        elif state == "pin":
            if word == "DIRECTION":
                pins[pin]["direction"] = " ".join(words[1:])
            elif word == "USE":
                pins[pin]["use"] = " ".join(words[1:])
            elif word.startswith("ANTENNA"):
                pins[pin]["antenna"].append(" ".join(words))
            elif word in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                          "GROUNDSENSITIVITY", "PROPERTY"):
                continue
            elif word == "PORT":
                state = "port"
                layer = None
            elif word == "END":
                if words[1:] != [pin]:
                    fail(number, words, f"END does not close PIN {pin}")
                state = "macro"
            else:
                fail(number, words, "unknown statement in PIN")
        elif state in ("port", "obs"):
            if word == "LAYER":
                layer = words[1]
            elif word in LEF_SHAPE_WORDS:
                if layer is None and word != "VIA":
                    fail(number, words, "shape before any LAYER")
                # Coordinates as numbers, so that 380.4 and 380.40 compare equal
                values = []
                for item in words[1:]:
                    try:
                        values.append(round(float(item), 4))
                    except ValueError:
                        values.append(item)
                shape = (layer, word, tuple(values))
                if state == "port":
                    pins[pin]["shapes"][shape] += 1
                else:
                    obs[layer] += 1
            elif word == "CLASS":
                continue
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                fail(number, words, f"unknown statement in {state.upper()}")
    if not ended:
        raise ViewError(f"{name}: no END LIBRARY; the file is cut short")
    if macro is None or size is None:
        raise ViewError(f"{name}: no MACRO with a SIZE")
    return {"macro": macro, "size": size, "pins": pins, "obs": obs}


def compare_lef(old_path, new_path):
    old = parse_lef(old_path)
    new = parse_lef(new_path)
    lines = []
    differs = []

    lines.append(f"macro: {old['macro']} / {new['macro']}" + ("" if old["macro"] == new["macro"] else "  DIFFERS"))
    if old["macro"] != new["macro"]:
        differs.append("macro name")
    old_size = f"{old['size'][0]:g} x {old['size'][1]:g} um"
    new_size = f"{new['size'][0]:g} x {new['size'][1]:g} um"
    if old["size"] == new["size"]:
        lines.append(f"SIZE: equal, {old_size}")
    else:
        lines.append(f"SIZE: DIFFERS, {old_size} / {new_size}")
        differs.append("SIZE")

    old_names = set(old["pins"])
    new_names = set(new["pins"])
    removed = sorted(old_names - new_names)
    added = sorted(new_names - old_names)
    common = sorted(old_names & new_names)
    if not removed and not added:
        lines.append(f"pin names: equal, {len(old_names)} pins")
    else:
        lines.append(f"pin names: DIFFER, {len(old_names)} / {len(new_names)} pins")
        lines.append(f"  removed ({len(removed)}): {shorten(removed) or 'none'}")
        lines.append(f"  added ({len(added)}): {shorten(added) or 'none'}")
        differs.append("pin names")

    for key, label in (("direction", "directions"), ("use", "uses")):
        changed = [f"{pin} {old['pins'][pin][key]} -> {new['pins'][pin][key]}"
                   for pin in common if old["pins"][pin][key] != new["pins"][pin][key]]
        if changed:
            lines.append(f"pin {label}: DIFFER on {len(changed)} pins: {shorten(changed)}")
            differs.append(f"pin {label}")
        else:
            lines.append(f"pin {label}: equal on the {len(common)} pins in both")

    # Shapes: a pin's shapes as a multiset of (layer, kind, coordinates); the count of differing
    # shapes is the size of the symmetric difference, so a moved rectangle counts twice.
    shape_pins = []
    shape_count = 0
    for pin in common:
        old_shapes = old["pins"][pin]["shapes"]
        new_shapes = new["pins"][pin]["shapes"]
        if old_shapes != new_shapes:
            shape_pins.append(pin)
            shape_count += sum(((old_shapes - new_shapes) + (new_shapes - old_shapes)).values())
    total_shapes = sum(sum(old["pins"][pin]["shapes"].values()) for pin in common)
    if shape_pins:
        lines.append(f"pin shapes: DIFFER on {len(shape_pins)} pins, {shape_count} shapes in one view only "
                     f"(a moved shape counts twice): {shorten(shape_pins)}")
        differs.append("pin shapes")
    else:
        lines.append(f"pin shapes: equal, {total_shapes} shapes on the {len(common)} pins in both")

    antenna_pins = [pin for pin in common if old["pins"][pin]["antenna"] != new["pins"][pin]["antenna"]]
    if antenna_pins:
        lines.append(f"antenna attributes: DIFFER on {len(antenna_pins)} pins: {shorten(antenna_pins, 10)}")
        differs.append("antenna attributes")
    else:
        lines.append("antenna attributes: equal")

    layers = sorted(set(old["obs"]) | set(new["obs"]))
    obs_rows = [f"{layer} {old['obs'][layer]} / {new['obs'][layer]}" for layer in layers]
    if old["obs"] == new["obs"]:
        lines.append(f"OBS shapes per layer: equal: {', '.join(obs_rows) or 'none'}")
    else:
        lines.append(f"OBS shapes per layer (old / new): DIFFER: {', '.join(obs_rows)}")
        differs.append("OBS")

    note = "differs: " + ", ".join(differs) if differs else "size, pins, shapes and OBS equal"
    return bool(differs), note, lines


# ---------------------------------------------------------------------------------------------------
# Liberty

LIB_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+)
  | (?P<comment>/\*.*?\*/)
  | (?P<continue>\\[ \t]*\r?\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class LibGroup:
    """A Liberty group: kind, arguments, simple attributes, complex attributes and subgroups."""

    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


def lib_tokens(text, name):
    """(token, line number) pairs; the line is counted as the text is read."""
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIB_TOKEN.match(text, position)
        if match is None:
            raise ViewError(f"{name}: line {line}: cannot read "
                            f"{text[position:position + 20]!r} (an unclosed comment or string?)")
        kind = match.lastgroup
        token = match.group()
        if kind in ("word", "punct"):
            tokens.append((token, line))
        elif kind == "string":
            # Strings keep a mark so that a quoted word stays a value
            tokens.append(("\0" + token[1:-1], line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    """The library group of a Liberty file as LibGroup objects."""
    name = os.path.basename(path)
    text = read_text(path)
    tokens = lib_tokens(text, name)
    count = len(tokens)

    def value(token):
        return token[1:] if token.startswith("\0") else token

    def fail(index, why):
        line = tokens[min(index, count - 1)][1] if count else 0
        raise ViewError(f"{name}: line {line}: {why}")

    root = LibGroup("file", [], 0)
    stack = [root]
    index = 0
    while index < count:
        token = tokens[index][0]
        if token == "}":
            if len(stack) == 1:
                fail(index, "a closing brace with no open group")
            stack.pop()
            index += 1
            continue
        if token in "(){}:;,":
            fail(index, f"unexpected {token!r}")
        attribute = value(token)
        following = tokens[index + 1][0] if index + 1 < count else None
        if following == ":":
            # Simple attribute: name : value ;
            end = index + 2
            parts = []
            while end < count and tokens[end][0] not in (";", "{", "}"):
                parts.append(value(tokens[end][0]))
                end += 1
            if end >= count or tokens[end][0] != ";" or not parts:
                fail(index, f"attribute {attribute} without a value and semicolon")
            stack[-1].simple.setdefault(attribute, " ".join(parts))
            index = end + 1
        elif following == "(":
            # Group or complex attribute: name ( args ) { ... } or name ( args ) ;
            end = index + 2
            args = []
            while end < count and tokens[end][0] != ")":
                if tokens[end][0] in ("(", "{", "}", ";"):
                    fail(end, f"unexpected {tokens[end][0]!r} in the arguments of {attribute}")
                if tokens[end][0] != ",":
                    args.append(value(tokens[end][0]))
                end += 1
            if end >= count:
                fail(index, f"the file ends inside the arguments of {attribute}")
            end += 1
            if end < count and tokens[end][0] == "{":
                group = LibGroup(attribute, args, tokens[index][1])
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].complex.append((attribute, args))
                # The semicolon after a complex attribute is often left out; both forms are read
                index = end + 1 if end < count and tokens[end][0] == ";" else end
        else:
            fail(index, f"{attribute} is followed by {following!r}, not ':' or '('")
    if len(stack) > 1:
        raise ViewError(f"{name}: the file ends inside group {stack[-1].kind} opened at line {stack[-1].line}")
    libraries = root.sub("library")
    if len(libraries) != 1 or root.simple or root.complex or len(root.groups) != 1:
        raise ViewError(f"{name}: expected one library group and nothing else at the top")
    return libraries[0]


def first_number(args):
    """First number of a values(...) or index_n(...) argument list."""
    if not args:
        return None
    text = args[0].split(",")[0].strip()
    try:
        return float(text)
    except ValueError:
        return None


def liberty_model(path):
    """Cell name, pins with direction, capacitances, other attributes and timing groups; area, leakage."""
    name = os.path.basename(path)
    library = parse_liberty(path)
    cells = library.sub("cell")
    if len(cells) != 1:
        raise ViewError(f"{name}: expected one cell, found {len(cells)}")
    cell = cells[0]
    templates = {}
    for template in library.sub("lu_table_template"):
        points = {}
        for attribute, args in template.complex:
            if attribute.startswith("index_"):
                points[attribute] = first_number(args)
        templates[template.args[0] if template.args else ""] = points

    pins = {}
    buses = {}

    def read_pin(group, pin_name, bus=None):
        attributes = dict(group.simple)
        direction = attributes.get("direction") or (bus.simple.get("direction") if bus else None)
        caps = {}
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if key in attributes:
                try:
                    caps[key] = float(attributes[key])
                except ValueError:
                    raise ViewError(f"{name}: line {group.line}: pin {pin_name} {key} is not a number")
        others = {key: val for key, val in attributes.items()
                  if key not in ("direction", "capacitance", "rise_capacitance", "fall_capacitance")}
        arcs = {}
        for timing in group.sub("timing"):
            related = timing.simple.get("related_pin", "-")
            timing_type = timing.simple.get("timing_type", "combinational")
            # The model writes some arcs twice, once with an sdf_cond (early times) and once
            # without (late times); the condition keeps the two apart when values are compared.
            condition = timing.simple.get("sdf_cond", timing.simple.get("when", ""))
            key = (related, pin_name, timing_type, condition)
            occurrence = 0
            while key + (occurrence,) in arcs:
                occurrence += 1
            tables = {}
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    values = [args for attribute, args in table.complex if attribute == "values"]
                    if not values or first_number(values[0]) is None:
                        raise ViewError(f"{name}: line {table.line}: {table.kind} without a number in values")
                    template = table.args[0] if table.args else ""
                    tables[table.kind] = (first_number(values[0]), template)
            arcs[key + (occurrence,)] = tables
        pins[pin_name] = {"direction": direction, "caps": caps, "others": others, "arcs": arcs}

    for group in cell.groups:
        if group.kind == "pin":
            read_pin(group, group.args[0])
        elif group.kind == "bus":
            # This reader takes arcs from the member pins only; a model with arcs on the bus itself
            # would lose them, so it fails instead
            if group.sub("timing"):
                raise ViewError(f"{name}: line {group.line}: timing groups on bus {group.args[0]} are not read")
            buses[group.args[0]] = group.simple.get("direction")
            for member in group.sub("pin"):
                read_pin(member, member.args[0], group)
    area = cell.simple.get("area")
    cap_unit = "not stated"
    for attribute, args in library.complex:
        if attribute == "capacitive_load_unit":
            cap_unit = "".join(args)
    leakage = []
    if "cell_leakage_power" in cell.simple:
        leakage.append(("cell_leakage_power", cell.simple["cell_leakage_power"]))
    for group in cell.sub("leakage_power"):
        leakage.append(("leakage_power " + group.simple.get("when", ""), group.simple.get("value", "")))
    return {
        "library": library.args[0] if library.args else "",
        "cell": cell.args[0] if cell.args else "",
        "time_unit": library.simple.get("time_unit", "not stated"),
        "cap_unit": cap_unit,
        "templates": templates,
        "pins": pins,
        "buses": buses,
        "pg_pins": sorted(group.args[0] for group in cell.sub("pg_pin")),
        "area": area,
        "leakage": leakage,
    }


def relative_change(old, new):
    if old == new:
        return 0.0
    if old == 0:
        return float("inf")
    return abs(new - old) / abs(old)


def compare_liberty(old_path, new_path):
    old = liberty_model(old_path)
    new = liberty_model(new_path)
    lines = []
    differs = []

    for key, label in (("library", "library"), ("cell", "cell name"), ("time_unit", "time unit"),
                       ("cap_unit", "capacitive load unit")):
        if old[key] == new[key]:
            lines.append(f"{label}: equal, {old[key]}")
        else:
            lines.append(f"{label}: DIFFERS, {old[key]} / {new[key]}")
            differs.append(label)
    # "1ns" is written as "ns" after a figure
    time_unit = old["time_unit"].strip('"')
    if time_unit.startswith("1") and time_unit[1:].isalpha():
        time_unit = time_unit[1:]
    cap_unit = old["cap_unit"]
    if cap_unit.startswith("1") and cap_unit[1:].isalpha():
        cap_unit = cap_unit[1:]

    old_names = set(old["pins"])
    new_names = set(new["pins"])
    removed = sorted(old_names - new_names)
    added = sorted(new_names - old_names)
    common = sorted(old_names & new_names)
    if removed or added:
        lines.append(f"pin names: DIFFER, {len(old_names)} / {len(new_names)} pins")
        lines.append(f"  removed ({len(removed)}): {shorten(removed) or 'none'}")
        lines.append(f"  added ({len(added)}): {shorten(added) or 'none'}")
        differs.append("pin names")
    else:
        lines.append(f"pin names: equal, {len(common)} pins ({len(old['buses'])} buses), "
                     f"supply pins {', '.join(old['pg_pins']) or 'none'}")
    if old["pg_pins"] != new["pg_pins"]:
        lines.append(f"supply pins: DIFFER, {', '.join(old['pg_pins'])} / {', '.join(new['pg_pins'])}")
        differs.append("supply pins")

    changed = [f"{pin} {old['pins'][pin]['direction']} -> {new['pins'][pin]['direction']}"
               for pin in common if old["pins"][pin]["direction"] != new["pins"][pin]["direction"]]
    changed += [f"bus {bus} {old['buses'][bus]} -> {new['buses'][bus]}"
                for bus in sorted(set(old["buses"]) & set(new["buses"])) if old["buses"][bus] != new["buses"][bus]]
    if changed:
        lines.append(f"pin directions: DIFFER on {len(changed)}: {shorten(changed)}")
        differs.append("pin directions")
    else:
        lines.append("pin directions: equal")

    # Capacitances: the largest relative change over capacitance, rise_capacitance and
    # fall_capacitance of the pins in both
    largest = None
    cap_pins = set()
    for pin in common:
        old_caps = old["pins"][pin]["caps"]
        new_caps = new["pins"][pin]["caps"]
        if set(old_caps) != set(new_caps):
            cap_pins.add(pin)
        for key in sorted(set(old_caps) & set(new_caps)):
            change = relative_change(old_caps[key], new_caps[key])
            if change > 0:
                cap_pins.add(pin)
            if change > 0 and (largest is None or change > largest[0]):
                largest = (change, pin, key, old_caps[key], new_caps[key])
    if largest is None and not cap_pins:
        lines.append("pin capacitances: equal")
    else:
        lines.append(f"pin capacitances: DIFFER on {len(cap_pins)} pins")
        if largest is not None:
            change, pin, key, old_value, new_value = largest
            percent = "from 0" if change == float("inf") else f"{100 * change:.2f}%"
            lines.append(f"  largest relative change: {percent} on {pin} ({key}), "
                         f"{old_value:g} -> {new_value:g} {cap_unit}")
        differs.append("pin capacitances")

    # Other pin attributes (max_transition, max_capacitance, clock, ...): names and pin counts
    other = collections.Counter()
    for pin in common:
        old_others = old["pins"][pin]["others"]
        new_others = new["pins"][pin]["others"]
        for key in set(old_others) | set(new_others):
            if old_others.get(key) != new_others.get(key):
                other[key] += 1
    if other:
        lines.append("other pin attributes: DIFFER: " +
                     ", ".join(f"{key} on {count} pins" for key, count in sorted(other.items())))
        differs.append("other pin attributes")
    else:
        lines.append("other pin attributes: equal")

    # Arcs as triples
    def triples(model):
        found = set()
        for pin in model["pins"].values():
            for key in pin["arcs"]:
                found.add(key[:3])
        return found

    old_triples = triples(old)
    new_triples = triples(new)
    removed = sorted(old_triples - new_triples)
    added = sorted(new_triples - old_triples)
    if removed or added:
        lines.append(f"timing arcs (related_pin/pin/timing_type): DIFFER, {len(old_triples)} / {len(new_triples)}")
        lines.append(f"  removed ({len(removed)}): {shorten('/'.join(item) for item in removed) or 'none'}")
        lines.append(f"  added ({len(added)}): {shorten('/'.join(item) for item in added) or 'none'}")
        differs.append("timing arcs")
    else:
        lines.append(f"timing arcs (related_pin/pin/timing_type): equal, {len(old_triples)}")

    # First table values of the timing groups in both: delays and constraints apart
    groups = {"delay": ("cell_rise", "cell_fall"), "constraint": ("rise_constraint", "fall_constraint")}
    for label, kinds in groups.items():
        compared = 0
        changed = 0
        moved_index = 0
        largest = None
        for pin in common:
            old_arcs = old["pins"][pin]["arcs"]
            new_arcs = new["pins"][pin]["arcs"]
            for key in sorted(set(old_arcs) & set(new_arcs)):
                for kind in kinds:
                    if kind not in old_arcs[key] or kind not in new_arcs[key]:
                        if kind in old_arcs[key] or kind in new_arcs[key]:
                            changed += 1
                        continue
                    old_value, old_template = old_arcs[key][kind]
                    new_value, new_template = new_arcs[key][kind]
                    compared += 1
                    # The first value sits at the first index point of the table's template; count
                    # the tables where that point moved, as their values are not at the same load.
                    if old["templates"].get(old_template) != new["templates"].get(new_template):
                        moved_index += 1
                    change = abs(new_value - old_value)
                    if change > 0:
                        changed += 1
                    if change > 0 and (largest is None or change > largest[0]):
                        largest = (change, key, kind, old_value, new_value)
        if largest is None and changed == 0:
            lines.append(f"{label} first values: equal in {compared} tables of the arcs in both")
        else:
            lines.append(f"{label} first values: DIFFER in {changed} of {compared} tables of the arcs in both")
            if largest is not None:
                change, key, kind, old_value, new_value = largest
                condition = f", condition {key[3]}" if key[3] else ""
                lines.append(f"  largest change: {change:.5f} {time_unit} on pin {key[1]} "
                             f"(related {key[0]}, {key[2]}{condition}, {kind}), {old_value:g} -> {new_value:g}")
            differs.append(f"{label} values")
        if moved_index:
            lines.append(f"  {moved_index} of these tables have a template whose first index point changed")

    if old["area"] == new["area"]:
        lines.append(f"area: equal, {old['area']}")
    else:
        lines.append(f"area: DIFFERS, {old['area']} / {new['area']}")
        differs.append("area")
    if not old["leakage"] and not new["leakage"]:
        lines.append("leakage: not stated in either model (no cell_leakage_power, no leakage_power group)")
    elif old["leakage"] == new["leakage"]:
        lines.append(f"leakage: equal, {old['leakage']}")
    else:
        lines.append(f"leakage: DIFFERS, {old['leakage'] or 'not stated'} / {new['leakage'] or 'not stated'}")
        differs.append("leakage")

    note = "differs: " + ", ".join(differs) if differs else "every compared item equal"
    return bool(differs), note, lines


# ---------------------------------------------------------------------------------------------------
# SDC

# Lines that carry a date or a commit: dropped before comparing (in the writer's output they are
# comments, dropped anyway; the patterns hold other forms of header too).
DATE_LINE = re.compile(r"\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun) (Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec) "
                       r"|\b\d{4}-\d{2}-\d{2}\b|\bcommit\b", re.I)
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK_NAME = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def sdc_lines(path):
    """Commands of an SDC file, continued lines joined, runs of blanks made one."""
    text = read_text(path)
    commands = []
    dropped = 0
    pending = ""
    for raw in text.splitlines():
        line = raw.strip()
        if not pending and (not line or line.startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = " ".join((pending + line).split())
        pending = ""
        if DATE_LINE.search(command):
            dropped += 1
            continue
        commands.append(command)
    if pending:
        raise ViewError(f"{os.path.basename(path)}: the file ends inside a continued line")
    if not commands:
        raise ViewError(f"{os.path.basename(path)}: no command")
    return commands, dropped


def compare_sdc(old_path, new_path):
    old, old_dropped = sdc_lines(old_path)
    new, new_dropped = sdc_lines(new_path)
    lines = [f"commands (continued lines joined, comments dropped): {len(old)} / {len(new)}"]
    if old_dropped or new_dropped:
        lines.append(f"lines with a date or a commit dropped: {old_dropped} / {new_dropped}")
    old_count = collections.Counter(old)
    new_count = collections.Counter(new)
    removed = list((old_count - new_count).elements())
    added = list((new_count - old_count).elements())
    # Order of the commands in both (a later command may override an earlier one)
    old_common = [line for line in old if line in new_count]
    new_common = [line for line in new if line in old_count]
    order_same = old_common == new_common
    if not removed and not added:
        lines.append("lines added and removed: none")
        lines.append("order of the commands: " + ("same" if order_same else "DIFFERS"))
        return not order_same, "equal" if order_same else "same commands, order differs", lines

    lines.append(f"lines removed: {len(removed)}; lines added: {len(added)}")
    lines.append("order of the commands in both: " + ("same" if order_same else "DIFFERS"))

    # Lines that differ only in their reference pin, paired by the rest of the line
    def without_reference(line):
        return REFERENCE_PIN.sub("-reference_pin REF", line)

    removed_by_rest = collections.defaultdict(list)
    for line in removed:
        if REFERENCE_PIN.search(line):
            removed_by_rest[without_reference(line)].append(line)
    pairs = collections.Counter()
    pair_clocks = collections.defaultdict(set)
    paired_removed = collections.Counter()
    rest_added = []
    for line in added:
        candidates = removed_by_rest.get(without_reference(line)) if REFERENCE_PIN.search(line) else None
        if candidates:
            old_line = candidates.pop(0)
            old_pin = REFERENCE_PIN.search(old_line).group(1)
            new_pin = REFERENCE_PIN.search(line).group(1)
            pairs[(old_pin, new_pin)] += 1
            clock = CLOCK_NAME.search(line)
            pair_clocks[(old_pin, new_pin)].add(clock.group(1) if clock else "no clock")
            paired_removed[old_line] += 1
        else:
            rest_added.append(line)
    rest_removed = list((collections.Counter(removed) - paired_removed).elements())
    if pairs:
        lines.append("lines that change their -reference_pin only (old -> new, clocks, lines):")
        for (old_pin, new_pin), count in sorted(pairs.items()):
            clocks = ", ".join(sorted(pair_clocks[(old_pin, new_pin)]))
            lines.append(f"  {old_pin} -> {new_pin}  ({clocks}): {count}")
    for label, items in (("other lines removed", rest_removed), ("other lines added", rest_added)):
        lines.append(f"{label}: {len(items)}" + (f", the first {LIST_MAX} shown" if len(items) > LIST_MAX else ""))
        for item in items[:LIST_MAX]:
            lines.append(("  - " if "removed" in label else "  + ") + item)
    note = f"{len(removed)} lines removed, {len(added)} added"
    if pairs:
        note += f"; {sum(pairs.values())} of them pairs that change the reference pin only"
    return True, note, lines


# ---------------------------------------------------------------------------------------------------
# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},.;:=\#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_WORDS = ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor")


def parse_netlist(path):
    """Per module: ports in order with direction and width, and instance count by cell type."""
    name = os.path.basename(path)
    text = read_text(path)
    modules = {}
    module = None
    statement = []
    start = 0
    position = 0
    length = len(text)

    def fail(at, why):
        raise ViewError(f"{name}: line {line_of(text, at)}: {why}")

    def width_of(tokens):
        """Width of a leading [msb:lsb] range, and the tokens after it."""
        if tokens and tokens[0] == "[":
            try:
                close = tokens.index("]")
                msb, lsb = int(tokens[1]), int(tokens[3])
            except (ValueError, IndexError):
                fail(start, "a range that is not [msb:lsb]")
            return abs(msb - lsb) + 1, tokens[close + 1:]
        return 1, tokens

    def finish(tokens):
        nonlocal module
        word = tokens[0]
        if word == "module":
            if module is not None:
                fail(start, "module inside a module")
            module = {"name": tokens[1], "order": [], "ports": {}, "cells": collections.Counter(),
                      "assigns": 0}
            modules[tokens[1]] = module
            module["order"] = [token for token in tokens[2:] if token not in ("(", ")", ",")]
            return
        if module is None:
            fail(start, f"{word} outside a module")
        if word in DIRECTIONS:
            rest = tokens[1:]
            if rest and rest[0] in NET_WORDS:
                rest = rest[1:]
            width, rest = width_of(rest)
            for port in rest:
                if port != ",":
                    module["ports"][port] = (word, width)
        elif word in NET_WORDS:
            return
        elif word == "assign":
            module["assigns"] += 1
        else:
            # Instance: CELL [#(...)] NAME ( connections )
            index = 1
            if index < len(tokens) and tokens[index] == "#":
                depth = 0
                index += 1
                while index < len(tokens):
                    depth += tokens[index] == "("
                    depth -= tokens[index] == ")"
                    index += 1
                    if depth == 0:
                        break
            if index + 1 >= len(tokens) or tokens[index + 1] != "(" or tokens[-1] != ")":
                fail(start, f"statement {' '.join(tokens[:4])} ... is not an instance")
            if tokens.count("(") != tokens.count(")"):
                fail(start, f"unbalanced parentheses in instance {tokens[index]}")
            module["cells"][word] += 1

    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            fail(position, f"cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        token = match.group()
        position = match.end()
        if kind in ("space", "comment"):
            continue
        if token == "endmodule" and not statement:
            if module is None:
                fail(match.start(), "endmodule without a module")
            module = None
            continue
        if not statement:
            start = match.start()
        if token == ";":
            finish(statement)
            statement = []
        else:
            statement.append(token)
    if statement or module is not None:
        raise ViewError(f"{name}: the file ends inside a statement or module (no endmodule); it is cut short")
    if DESIGN not in modules:
        raise ViewError(f"{name}: no module {DESIGN}")
    for module in modules.values():
        missing = [port for port in module["order"] if port not in module["ports"]]
        if missing:
            raise ViewError(f"{name}: module {module['name']}: ports without a direction: {shorten(missing, 5)}")
    return modules


def compare_netlist(old_path, new_path):
    old_modules = parse_netlist(old_path)
    new_modules = parse_netlist(new_path)
    old = old_modules[DESIGN]
    new = new_modules[DESIGN]
    lines = []
    differs = []
    if sorted(old_modules) != sorted(new_modules):
        lines.append(f"modules: DIFFER, {', '.join(sorted(old_modules))} / {', '.join(sorted(new_modules))}")
        differs.append("modules")
    else:
        lines.append(f"modules: equal, {', '.join(sorted(old_modules))}")

    old_ports = [(port,) + old["ports"][port] for port in old["order"]]
    new_ports = [(port,) + new["ports"][port] for port in new["order"]]
    if old_ports == new_ports:
        bits = sum(width for _, _, width in old_ports)
        lines.append(f"module ports: equal, {len(old_ports)} ports, {bits} bits")
    else:
        differs.append("module ports")
        old_set = set(old_ports)
        new_set = set(new_ports)
        lines.append(f"module ports: DIFFER, {len(old_ports)} / {len(new_ports)} ports")
        lines.append(f"  only in old: {shorten(f'{p} {d} [{w}]' for p, d, w in sorted(old_set - new_set)) or 'none'}")
        lines.append(f"  only in new: {shorten(f'{p} {d} [{w}]' for p, d, w in sorted(new_set - old_set)) or 'none'}")
        if old_set == new_set:
            lines.append("  the same ports in another order")

    old_cells = old["cells"]
    new_cells = new["cells"]
    old_total = sum(old_cells.values())
    new_total = sum(new_cells.values())
    lines.append(f"instances: {fmt_int(old_total)} / {fmt_int(new_total)} ({new_total - old_total:+,})")
    changed = [cell for cell in sorted(set(old_cells) | set(new_cells)) if old_cells[cell] != new_cells[cell]]
    if changed:
        differs.append("instance counts")
        lines.append(f"cell types whose count changed: {len(changed)} of {len(set(old_cells) | set(new_cells))}")
        width = max(len(cell) for cell in changed)
        lines.append(f"  {'cell type':<{width}}  {'old':>7}  {'new':>7}  {'change':>7}")
        for cell in changed:
            lines.append(f"  {cell:<{width}}  {old_cells[cell]:>7,}  {new_cells[cell]:>7,}  "
                         f"{new_cells[cell] - old_cells[cell]:>+7,}")
    else:
        lines.append(f"cell types whose count changed: none of {len(old_cells)}")

    old_flops = sum(count for cell, count in old_cells.items() if FLOP_CELL.match(cell))
    new_flops = sum(count for cell, count in new_cells.items() if FLOP_CELL.match(cell))
    lines.append(f"flops (sg13g2_dfrbp*, sdfbbp*, sdfrbp*): {fmt_int(old_flops)} / {fmt_int(new_flops)} "
                 f"({new_flops - old_flops:+,})")
    lines.append(f"{SCAN_CLOCK_GATE}: {old_cells[SCAN_CLOCK_GATE]} / {new_cells[SCAN_CLOCK_GATE]}")
    if old["assigns"] or new["assigns"]:
        lines.append(f"assign statements: {old['assigns']} / {new['assigns']}")
        if old["assigns"] != new["assigns"]:
            differs.append("assign statements")
    note = "differs: " + ", ".join(differs) if differs else "ports and instance counts equal"
    if changed:
        note += f"; instances {new_total - old_total:+,}, flops {new_flops - old_flops:+,}, " \
                f"{SCAN_CLOCK_GATE} {old_cells[SCAN_CLOCK_GATE]} -> {new_cells[SCAN_CLOCK_GATE]}"
    return bool(differs), note, lines


# ---------------------------------------------------------------------------------------------------
# Scan chain description

CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) length (\d+)$")
FLOP_LINE = re.compile(r"^(\d+) (\S+) (\S+)$")
LOCKUP_LINE = re.compile(r"^lockup (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$")


def parse_chains(path):
    """Chains (ports, length, flops with clock) and lockups; every line must be of a known form."""
    name = os.path.basename(path)
    chains = {}
    lockups = []
    current = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            chain = int(match.group(1))
            if chain in chains:
                raise ViewError(f"{name}: line {number}: chain {chain} given twice")
            current = {"in": match.group(2), "out": match.group(3), "length": int(match.group(4)), "flops": []}
            chains[chain] = current
            continue
        match = LOCKUP_LINE.match(line)
        if match:
            lockups.append((int(match.group(1)),) + match.groups()[1:])
            continue
        match = FLOP_LINE.match(line)
        if match and current is not None:
            if int(match.group(1)) != len(current["flops"]):
                raise ViewError(f"{name}: line {number}: position {match.group(1)} out of order")
            current["flops"].append((match.group(2), match.group(3)))
            continue
        raise ViewError(f"{name}: line {number}: a line of unknown form: {line[:80]}")
    if not chains:
        raise ViewError(f"{name}: no chain")
    for chain, data in chains.items():
        if len(data["flops"]) != data["length"]:
            raise ViewError(f"{name}: chain {chain} gives length {data['length']} "
                            f"but lists {len(data['flops'])} flops; the file is cut short or inconsistent")
    return chains, lockups


def compare_chains(old_path, new_path):
    old, old_lockups = parse_chains(old_path)
    new, new_lockups = parse_chains(new_path)
    lines = []
    differs = []
    if len(old) != len(new):
        differs.append("chain count")
    lines.append(f"chains: {len(old)} / {len(new)}")
    lines.append("  chain  ports                  old length  new length  change")
    for chain in sorted(set(old) | set(new)):
        old_length = old[chain]["length"] if chain in old else None
        new_length = new[chain]["length"] if chain in new else None
        ports = (old.get(chain) or new.get(chain))
        port_text = f"{ports['in']} -> {ports['out']}"
        if chain in old and chain in new and (old[chain]["in"], old[chain]["out"]) != (new[chain]["in"], new[chain]["out"]):
            port_text += " (ports DIFFER)"
            differs.append(f"chain {chain} ports")
        change = f"{new_length - old_length:+d}" if old_length is not None and new_length is not None else "-"
        lines.append(f"  {chain:>5}  {port_text:<22} {old_length if old_length is not None else '-':>10}  "
                     f"{new_length if new_length is not None else '-':>10}  {change:>6}")
        if old_length != new_length and "chain lengths" not in differs:
            differs.append("chain lengths")
    old_total = sum(data["length"] for data in old.values())
    new_total = sum(data["length"] for data in new.values())
    lines.append(f"scanned flops: {fmt_int(old_total)} / {fmt_int(new_total)}")
    lines.append(f"lockups: {len(old_lockups)} / {len(new_lockups)}")
    if len(old_lockups) != len(new_lockups):
        differs.append("lockup count")
    elif sorted(old_lockups) != sorted(new_lockups):
        lines.append("  the same count, but lockup lines differ")
        differs.append("lockups")
    old_flops = {flop: clock for data in old.values() for flop, clock in data["flops"]}
    new_flops = {flop: clock for data in new.values() for flop, clock in data["flops"]}
    only_old = sorted(set(old_flops) - set(new_flops))
    only_new = sorted(set(new_flops) - set(old_flops))
    clock_changed = sorted(flop for flop in set(old_flops) & set(new_flops) if old_flops[flop] != new_flops[flop])
    lines.append(f"scanned flops in old only: {len(only_old)}; in new only: {len(only_new)}; "
                 f"with another clock: {len(clock_changed)}")
    for label, items in (("  old only", only_old), ("  new only", only_new), ("  clock changed", clock_changed)):
        if items:
            lines.append(f"{label}: {shorten(items, 10)}")
    if only_old or only_new or clock_changed:
        differs.append("scanned flops")
    old_order = {chain: data["flops"] for chain, data in old.items()}
    new_order = {chain: data["flops"] for chain, data in new.items()}
    if not differs and old_order != new_order:
        lines.append("shift order: DIFFERS (same flops and lengths)")
        differs.append("shift order")
    note = "differs: " + ", ".join(differs) if differs else "chains, lengths, lockups and flops equal"
    return bool(differs), note, lines


# ---------------------------------------------------------------------------------------------------
# GDS and SPEF: size and SHA-256 only


def compare_bytes(old_path, new_path, old_digest, new_digest):
    old_size = os.path.getsize(old_path)
    new_size = os.path.getsize(new_path)
    lines = [f"size: {fmt_int(old_size)} / {fmt_int(new_size)} bytes",
             f"SHA-256 old: {old_digest}",
             f"SHA-256 new: {new_digest}"]
    if old_digest == new_digest:
        return False, "same bytes", lines
    return True, f"bytes differ ({new_size - old_size:+,} bytes); not compared further", lines


# ---------------------------------------------------------------------------------------------------


def manifest_lines(folder, digests):
    """MANIFEST.txt's commit line and its LEF and netlist lines, each checked against the file."""
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(path):
        return ["  MANIFEST.txt: absent"]
    found = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# commit:"):
                found.append(f"  MANIFEST {line[2:]}")
            fields = line.split()
            if fields and fields[0] in (f"{DESIGN}.lef", f"{DESIGN}.v"):
                check = "matches the file" if len(fields) > 2 and fields[2] == digests[fields[0]] \
                    else "DOES NOT match the file"
                found.append(f"  MANIFEST: {line}")
                found.append(f"    (SHA-256 {check})")
    return found


def script_commit():
    """git describe of the checkout that holds this script, or a note that there is none."""
    folder = os.path.dirname(os.path.abspath(__file__))
    try:
        result = subprocess.run(["git", "-C", folder, "describe", "--always", "--dirty"],
                                capture_output=True, text=True)
    except OSError as error:
        return f"unknown ({error})"
    if result.returncode != 0 or not result.stdout.strip():
        return f"unknown (git describe failed: {result.stderr.strip()})"
    return result.stdout.strip()


def main(argv):
    if len(argv) != 4:
        print("usage: python3 scripts/compare_handoff.py OLD_DIR NEW_DIR REPORT")
        return 1
    old_dir, new_dir, report = argv[1], argv[2], argv[3]
    # A failed run must not leave an earlier report in place
    if os.path.exists(report):
        os.remove(report)
    try:
        for folder in (old_dir, new_dir):
            if not os.path.isdir(folder):
                raise ViewError(f"no folder {folder}")
            missing = []
            for name, _ in views():
                if present(folder, name):
                    continue
                # A folder from before both grades lacks the 160 MHz files; an empty one is still missing
                if folder == old_dir and new_grade_view(name) and not os.path.exists(view_path(folder, name)):
                    continue
                missing.append(name)
            if missing:
                raise ViewError(f"views missing or empty in {folder}: {', '.join(missing)}")
        digests = {}
        for folder in (old_dir, new_dir):
            digests[folder] = {name: sha256(view_path(folder, name)) for name, _ in views()
                               if present(folder, name)}

        summary = []
        sections = []
        for name, kind in views():
            if name not in digests[old_dir]:
                summary.append((name, "new", "no old file: the old folder holds no 160 MHz views"))
                sections.append((name, ["absent in the old folder"]))
                continue
            old_path = view_path(old_dir, name)
            new_path = view_path(new_dir, name)
            old_digest = digests[old_dir][name]
            new_digest = digests[new_dir][name]
            if kind in ("gds", "spef"):
                differs, note, lines = compare_bytes(old_path, new_path, old_digest, new_digest)
            else:
                compare = {"lef": compare_lef, "lib": compare_liberty, "sdc": compare_sdc,
                           "netlist": compare_netlist, "scan": compare_chains}[kind]
                differs, note, lines = compare(old_path, new_path)
                same_bytes = old_digest == new_digest
                lines.insert(0, "bytes: " + ("same" if same_bytes else "differ") +
                             f" ({fmt_int(os.path.getsize(old_path))} / {fmt_int(os.path.getsize(new_path))} bytes)")
                if not differs and not same_bytes:
                    note += " (bytes differ)"
            for folder, path in (("old", old_path), ("new", new_path)):
                if os.path.basename(path) != name:
                    note += f" ({folder}: {os.path.basename(path)}, one file a mode)"
            summary.append((name, "differs" if differs else "equal", note))
            sections.append((name, lines))
    except ViewError as error:
        print(f"ERROR: {error}")
        return 1
    except OSError as error:
        print(f"ERROR: {error}")
        return 1

    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    out = ["# Generated by scripts/compare_handoff.py; do not edit.",
           f"# command: python3 scripts/compare_handoff.py {old_dir} {new_dir} {report}",
           f"# script commit: {script_commit()} (git describe --always --dirty)",
           f"# compared: {stamp}",
           "# Figures are old / new.",
           f"old: {os.path.abspath(old_dir)}"]
    out += manifest_lines(old_dir, digests[old_dir])
    out.append(f"new: {os.path.abspath(new_dir)}")
    out += manifest_lines(new_dir, digests[new_dir])
    out.append("")
    out.append("Summary")
    out.append("-------")
    width = max(len(name) for name, _, _ in summary)
    out.append(f"{'view':<{width}}  {'status':<7}  difference")
    for name, status, note in summary:
        out.append(f"{name:<{width}}  {status:<7}  {note}")
    for name, lines in sections:
        out.append("")
        out.append(name)
        out.append("-" * len(name))
        out.extend(lines)
    with open(report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    changed = sum(1 for _, status, _ in summary if status == "differs")
    print(f"compare_handoff: {len(summary)} views, {changed} differ; report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
