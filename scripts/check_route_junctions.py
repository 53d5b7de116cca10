"""Wire junctions of a routed DEF that sign-off's extraction can read as cut.

The router writes each wire segment of a net as a path of its own, from its lower to its higher
coordinate, and each via as a path of one point. Where four segments of one layer end at one point,
two paths start there and two end there. Sign-off's extraction (OpenROAD's DEF reader and parasitic
extraction) joins the paths of a net again by their points. At such a point with a via, in some DEF
orders of the paths, it left one segment and all behind it without a resistor to the rest of the
net: net _06528_ of the layout of commit 02b890d, four Metal2 segment ends at its driver's Via1,
failed sign-off's parasitics check with its branch to _26714_/B1 cut off (runs/rv3_extraction.rst).
The router, its wiring check, the flow's extraction and sign-off's routing and lvs checks see the
net whole.

A junction is a point on a routing layer where a via of the net stands and where four or more
segment ends of that layer meet; a segment that runs through the point counts as two ends. Every
such junction fails the check, whatever its DEF order, because the order is the router's and
changes with any edit. Points with four or more segment ends and no via are counted and listed;
they do not fail the check: the same extraction read them whole in every order tried.

Seen to fail on the DEF of stage 11 of the layout of commit 02b890d (net _06528_, Metal2 at
(1908.480, 810.600) um, order s e s e v: s a segment that starts at the point, e one that ends
there, t one that runs through, v a via); and, as unable to run (exit 2), on a DEF path that does
not exist, a DEF without a NETS section, a net with an unknown via and a NETS count that does not
match.

Usage: python3 scripts/check_route_junctions.py --tech-lef TECH.lef [--report FILE]
           [--nets-out FILE] ROUTED.def
Exit 0: no junction. Exit 1: junctions found (their nets in --nets-out). Exit 2: the check could
not run (a missing file or section, a line it does not understand).
"""

import argparse
import sys

# Segment ends at a via point from which the extraction may cut the net
JUNCTION_ENDS = 4

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    """An input that the check cannot read: the check fails."""


def read_lef_vias(path):
    """Routing layers of each fixed via of a technology LEF: name -> set of layer names."""
    routing = set()
    vias = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError("cannot read the technology LEF: %s" % error)
    layer = None
    via = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif layer is not None and words[0] == "TYPE" and len(words) >= 2:
            if words[1] == "ROUTING":
                routing.add(layer)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer and via is None:
            layer = None
        elif words[0].upper() == "VIA" and len(words) >= 2:
            # The kit's LEF spells the keyword 'Via'
            via = words[1]
            vias[via] = set()
        elif via is not None and words[0] == "LAYER" and len(words) >= 2:
            vias[via].add(words[1].rstrip(";"))
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    if not routing or not vias:
        raise CheckError("%s holds no routing layer or no via" % path)
    return routing, {name: layers & routing for name, layers in vias.items()}


def def_statements(lines, start, end_word):
    """Statements of a DEF section, from the line after START to END_WORD, joined at ';'."""
    statements = []
    text = []
    for index in range(start + 1, len(lines)):
        line = lines[index].strip()
        if line.startswith("END " + end_word):
            if text:
                raise CheckError("section %s ends inside a statement" % end_word)
            return statements
        if not line:
            continue
        text.append(line)
        if line.endswith(";"):
            statements.append(" ".join(text))
            text = []
    raise CheckError("section %s has no end" % end_word)


def read_def(path, routing, lef_vias):
    """Nets of a DEF, a list of (name, paths) in DEF order, a path a list of items; the vias of
    the LEF and of the DEF's VIAS section, name -> routing layers; and database units a micron."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError("cannot read the DEF: %s" % error)
    vias = dict(lef_vias)
    nets_start = None
    units = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            units = int(words[3])
        elif len(words) >= 2 and words[0] == "VIAS":
            for statement in def_statements(lines, index, "VIAS"):
                vias[statement.split()[1]] = set(w for w in statement.split() if w in routing)
        elif len(words) >= 2 and words[0] == "NETS":
            nets_start = index
    if nets_start is None:
        raise CheckError("%s has no NETS section" % path)
    if units is None:
        raise CheckError("%s has no UNITS DISTANCE MICRONS" % path)
    nets = []
    for statement in def_statements(lines, nets_start, "NETS"):
        nets.append(parse_net(statement, vias))
    expected = int(lines[nets_start].split()[1])
    if expected != len(nets):
        raise CheckError("NETS announces %d nets and holds %d" % (expected, len(nets)))
    return nets, vias, units


def parse_net(statement, vias):
    """One net statement: (name, paths)."""
    words = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    if words[0] != "-":
        raise CheckError("a net statement does not start with '-': %s" % statement[:80])
    name = words[1]
    paths = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index = parse_path(words, index + 2, vias, paths, name)
        elif word == "NEW":
            index = parse_path(words, index + 1, vias, paths, name)
        else:
            index += 1
    return name, paths


def parse_path(words, index, vias, paths, net):
    """One path from its layer name on; returns the index after it. Items, each with its layer:
    ('point', layer, x, y), ('via', layer, x, y, name, next layer), ('rect', layer, x, y),
    ('virtual', layer, x, y)."""
    layer = words[index]
    index += 1
    items = []
    last = None
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise CheckError("net %s: a point with %d values" % (net, len(values)))
            x = point_value(values[0], last, 0, net)
            y = point_value(values[1], last, 1, net)
            last = (x, y)
            items.append(("point", layer, x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            if last is None:
                raise CheckError("net %s: a RECT before any point" % net)
            items.append(("rect", layer, last[0], last[1]))
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            x = point_value(values[0], last, 0, net)
            y = point_value(values[1], last, 1, net)
            last = (x, y)
            # No metal joins a virtual point to the one before it
            items.append(("virtual", layer, x, y))
            index = close + 1
        elif word in vias:
            if last is None:
                raise CheckError("net %s: via %s before any point" % (net, word))
            layers = vias[word]
            if layer not in layers or len(layers) != 2:
                raise CheckError("net %s: via %s does not join %s to one other layer" % (net, word, layer))
            # The path goes on on the via's other layer
            other = (layers - {layer}).pop()
            items.append(("via", layer, last[0], last[1], word, other))
            layer = other
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
        else:
            raise CheckError("net %s: '%s' is no point, via or patch" % (net, word))
    if not items:
        raise CheckError("net %s: an empty path" % net)
    paths.append(items)
    return index


def point_value(text, last, axis, net):
    if text == "*":
        if last is None:
            raise CheckError("net %s: '*' in the first point of a path" % net)
        return last[axis]
    try:
        return int(text)
    except ValueError:
        raise CheckError("net %s: '%s' is no coordinate" % (net, text))


def segments(paths):
    """Wire segments of a net in DEF order: (path index, layer, (x1, y1), (x2, y2))."""
    result = []
    for number, items in enumerate(paths):
        last = None
        for item in items:
            if item[0] == "point":
                here = (item[1], item[2], item[3])
                if last is not None and last[0] == here[0] and last[1:] != here[1:]:
                    result.append((number, here[0], last[1:], here[1:]))
                last = here
            elif item[0] == "via":
                # A point after the via lies on its other layer
                last = (item[5], item[2], item[3])
            elif item[0] == "virtual":
                # No metal joins a virtual point to the point before it
                last = (item[1], item[2], item[3])
            # A patch (RECT) adds metal at the point and no segment end
    return result


def runs_through(segment, x, y):
    """True if the point lies inside the segment, not at an end."""
    (x1, y1), (x2, y2) = segment[2], segment[3]
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def junctions(name, paths, vias):
    """Junctions of a net: list of (layer, x, y, ends, via names, order), and the count of points
    with four or more segment ends and no via."""
    wires = segments(paths)
    ends = {}
    for segment in wires:
        for point in (segment[2], segment[3]):
            key = (segment[1], point[0], point[1])
            ends[key] = ends.get(key, 0) + 1
    via_points = {}
    for number, items in enumerate(paths):
        for item in items:
            if item[0] == "via":
                for layer in vias[item[4]]:
                    via_points.setdefault((layer, item[2], item[3]), []).append((number, item[4]))
    found = []
    for (layer, x, y), placed in sorted(via_points.items()):
        count = ends.get((layer, x, y), 0)
        through = [s for s in wires if s[1] == layer and runs_through(s, x, y)]
        count += 2 * len(through)
        if count < JUNCTION_ENDS:
            continue
        # What meets the point, in DEF order: s a segment starting there, e one ending there,
        # t one running through, v a via
        marks = []
        for segment in wires:
            if segment[1] != layer:
                continue
            if segment[2] == (x, y):
                marks.append((segment[0], "s"))
            elif segment[3] == (x, y):
                marks.append((segment[0], "e"))
            elif runs_through(segment, x, y):
                marks.append((segment[0], "t"))
        for number, via in placed:
            marks.append((number, "v"))
        marks.sort(key=lambda mark: mark[0])
        found.append((layer, x, y, count, sorted(set(v for n, v in placed)),
                      " ".join(mark[1] for mark in marks)))
    bare = sum(1 for key, count in ends.items() if count >= JUNCTION_ENDS and key not in via_points)
    return found, bare


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report")
    parser.add_argument("--nets-out")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        routing, vias = read_lef_vias(args.tech_lef)
        nets, vias, units = read_def(args.def_file, routing, vias)
        lines = []
        flagged = []
        bare_total = 0
        bare_nets = []
        for name, paths in nets:
            found, bare = junctions(name, paths, vias)
            if bare:
                bare_total += bare
                bare_nets.append(name)
            for layer, x, y, count, via_names, order in found:
                lines.append("%s  %s (%.3f, %.3f) um  %d segment ends  via %s  order %s" % (
                    name, layer, x / units, y / units, count, ",".join(via_names), order))
            if found:
                flagged.append(name)
    except CheckError as error:
        print("check_route_junctions: FAIL (cannot run): %s" % error)
        return 2
    except (ValueError, IndexError) as error:
        # A statement cut short or a number that is none: a line the check does not understand
        print("check_route_junctions: FAIL (cannot run): %s: %s" % (type(error).__name__, error))
        return 2
    summary = [
        "DEF: %s" % args.def_file,
        "nets: %d" % len(nets),
        "junctions of %d or more segment ends at a via: %d, on %d nets" % (
            JUNCTION_ENDS, len(lines), len(flagged)),
    ]
    summary += ["  " + line for line in lines]
    summary.append("points of %d or more segment ends without a via (not failed): %d, on nets %s" % (
        JUNCTION_ENDS, bare_total, " ".join(bare_nets) if bare_nets else "none"))
    summary.append("RESULT: %s" % ("FAIL" if flagged else "PASS"))
    text = "\n".join(summary) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if args.nets_out:
        with open(args.nets_out, "w") as out:
            out.write("".join(name + "\n" for name in flagged))
    return 1 if flagged else 0


if __name__ == "__main__":
    sys.exit(main())
