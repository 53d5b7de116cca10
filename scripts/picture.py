"""Picture of the placed sundog_ebc: paints each instance's outline from the DEF, sized by the kit's
LEF, coloured by kind, into a PNG. Runs in KLayout's Python ($PYTHON_EXE), which has NumPy.

Usage: $PYTHON_EXE scripts/picture.py PLACED.def OUT.png
"""

import hashlib
import os
import re
import struct
import sys
import zlib

import numpy

WIDTH_PX = 2000

# Colours (R, G, B)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
MACRO = (120, 120, 130)
MACRO_PINS = (220, 40, 40)
CELL = (120, 190, 120)
SCAN_FLOP = (60, 100, 200)
LOCKUP = (230, 30, 30)
SCAN_BUFFER = (240, 160, 20)
SLICE = [(150, 60, 170), (200, 120, 220)]
WEST = (20, 160, 160)
PORT = (0, 0, 0)


def kit_lefs():
    # The flow's LEF: cells from the ORFS platform, SRAMs from the kit
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    return [
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ]


def read_components(def_path):
    """Instance name, master and orientation from the DEF's COMPONENTS section."""
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    components[(int(match.group(3)), int(match.group(4)), match.group(2))] = (
                        match.group(1),
                        match.group(5),
                    )
    return components


def read_groups(def_path):
    """Group of each instance from the DEF's GROUPS section: the slice's channel, or -1 for the west zone."""
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nGROUPS")
    if start < 0:
        return {}
    section = text[start:text.find("END GROUPS", start)]
    members = {}
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        match = re.match(r"slice_(\d+)$", words[1])
        if match:
            group = int(match.group(1))
        elif words[1] == "west":
            group = -1
        else:
            continue
        for word in words[2:]:
            if word.startswith("+"):
                break
            members[word] = group
    return members


def colour_of(name, master, slice_of):
    if master.startswith("RM_IHPSG13"):
        return MACRO
    if master == "sg13g2_dllrq_1":
        return LOCKUP
    if name.startswith("scan_"):
        return SCAN_BUFFER
    if name in slice_of:
        if slice_of[name] < 0:
            return WEST
        return SLICE[slice_of[name] % 2]
    if master.startswith("sg13g2_sdfrbp"):
        return SCAN_FLOP
    return CELL


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        for keyword, text in notes:
            handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py PLACED.def OUT.png")
    def_path, png_path = sys.argv[1], sys.argv[2]

    sizes = {}
    for lef in kit_lefs():
        master = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))

    # Die and core from the DEF itself
    die = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if die is None:
        sys.exit("no DIEAREA in " + def_path)
    with open(def_path) as handle:
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", handle.read())
    if units is None:
        sys.exit("no UNITS in " + def_path)
    units = int(units.group(1))
    def_units = die[2] - die[0]

    scale = WIDTH_PX / def_units
    height_px = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height_px, WIDTH_PX, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def paint(x0, y0, x1, y1, colour):
        # DEF units to pixels, y upwards
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(WIDTH_PX, max(px0 + 1, int((x1 - die[0]) * scale)))
        py1 = min(height_px, height_px - int((y0 - die[1]) * scale))
        py0 = max(0, min(py1 - 1, height_px - int((y1 - die[1]) * scale)))
        image[py0:py1, px0:px1] = colour

    # Rows as the core
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", line)
            if match:
                site_x = int(match.group(5))
                x0, y0 = int(match.group(2)), int(match.group(3))
                paint(x0, y0, x0 + int(match.group(4)) * site_x, y0 + int(3.78 * units), CORE)

    # Instances: a DEF placement is the lower left of the outline; no macro here is turned by 90
    macros = []
    slice_of = read_groups(def_path)
    for (x0, y0, master), (name, orient) in read_components(def_path).items():
        if master not in sizes:
            sys.exit("no LEF size for " + master)
        width, height = sizes[master]
        x1, y1 = x0 + int(round(width * units)), y0 + int(round(height * units))
        colour = colour_of(name, master, slice_of)
        if colour == MACRO:
            macros.append((x0, y0, x1, y1, orient))
        paint(x0, y0, x1, y1, colour)

    # Pin edge of each SRAM: south in R0 (N), north in MX (FS)
    edge = int(3.0 / scale)
    for x0, y0, x1, y1, orient in macros:
        if orient in ("N", "R0"):
            paint(x0, y0, x1, y0 + edge, MACRO_PINS)
        else:
            paint(x0, y1 - edge, x1, y1, MACRO_PINS)

    # Ports
    with open(def_path) as handle:
        text = handle.read()
    pins = text[text.find("\nPINS"):text.find("END PINS")]
    mark = int(6.0 / scale)
    for match in re.finditer(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
        x, y = int(match.group(1)), int(match.group(2))
        paint(x - mark, y - mark, x + mark, y + mark, PORT)

    with open(def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    notes = [
        ("Software", "scripts/picture.py (make picture)"),
        ("Source", "%s sha256 %s" % (def_path, digest)),
        (
            "Comment",
            "sundog_ebc placed: grey SRAMs with their pin edge in red, blue scan flops, purple channel "
            "slices' groups (alternating shades by channel), teal the west zone's group, green other cells, red lockup latches, orange scan "
            "buffers, black ports, light grey rows",
        ),
    ]
    write_png(png_path, image, notes)
    print("wrote %s: %d x %d px, %.2f um a pixel" % (png_path, WIDTH_PX, height_px, 1.0 / (scale * 1000)))


if __name__ == "__main__":
    main()
