#!/usr/bin/env python3
"""Places of the spare-cell islands, chosen on a routed layout.

Usage: spare_islands.py MIX CELL_LEF OUT DEF [DEF ...]

MIX is the island mix (flow/spare_mix.txt), CELL_LEF the standard-cell LEF (cell widths), OUT the
island table that stage 5_1 reads (flow/spare_islands.txt). Each DEF is a routed layout whose cells
the islands must reach: the first gives the rows, blockages and regions (the floorplan, which every
release keeps); the cells of all are covered together. Release 1.1's layout and a layout built with
an earlier table serve, since the islands move some cells.

Each island is two rows high and as wide as its wider row (the cells are shared between the two
rows by width). A place is legal when both rows lie inside the DEF's rows (which the macro stage
cuts around the SRAMs and their halos), clear of the placement blockages (the SRAM channels), and
wholly inside one region or outside all of them. Places are taken on a 4.8 um grid in x and a two-row
grid in y.

Islands: a greedy cover of the layout's standard cells (every cell but fill, decap, antenna diodes
and the SRAMs): each step takes the legal place whose island centre lies within REACH of the most
cells not yet covered, until every cell is covered. Register islands: a greedy cover of the same
cells with REGISTER_REACH among the chosen islands, and every island of the west zone.
"""
import math

import numpy as np
import re
import sys

REACH = 135.0           # um, island centre to cell origin; the check on the layout allows 150 um: the
                        # 15 um margin allows for the cells that the islands move (5 um left 6 to 12
                        # cells of the release 2.0 layouts over 150 um)
REGISTER_REACH = 400.0  # um, to the nearest island with spare flops
GRID_X = 4.8            # um
# Names of the layouts in the table's header, by the path given
LABELS = {}
ISLAND_GAP = 2.0        # um, least space between two islands
SITE = 0.48
ROW = 3.78


def read_def(path):
    rows, blockages, regions, cells = [], [], {}, []
    units = 1000.0
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("ROW "):
            f = line.split()
            x, y, num, step = int(f[3]), int(f[4]), int(f[7]), int(f[11])
            rows.append((x / units, y / units, (x + num * step) / units))
            continue
        match = re.match(r"(BLOCKAGES|REGIONS|COMPONENTS) ", line)
        if match:
            section = match.group(1)
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "BLOCKAGES":
            match = re.search(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                blockages.append(tuple(int(v) / units for v in match.groups()))
        elif section == "REGIONS":
            match = re.match(r"\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                regions[match.group(1)] = tuple(int(v) / units for v in match.groups()[1:])
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                if re.search(r"fill|decap|antenna|^RM_", master) or name.startswith("spare_"):
                    continue
                cells.append((float(x) / units, float(y) / units))
    if not rows or not cells:
        sys.exit("no rows or no cells in " + path)
    return rows, blockages, regions, cells


def read_widths(path):
    widths = {}
    name = None
    for line in open(path):
        match = re.match(r"MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY", line)
        if match and name:
            widths[name] = float(match.group(1))
    return widths


def read_mix(path):
    mix = {"logic": [], "register": []}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        kind, family, cell, count = line.split()[:4]
        mix[kind].extend([cell] * int(count))
    return mix


def two_rows(cells, widths):
    """Share cells between two rows by width, widest first; return the island width."""
    rows = [0.0, 0.0]
    for cell in sorted(cells, key=lambda c: -widths[c]):
        rows[rows.index(min(rows))] += widths[cell]
    return math.ceil(max(rows) / SITE) * SITE


def inside_rows(rows, x0, x1, y):
    return any(abs(ry - y) < 1e-6 and rx0 <= x0 + 1e-6 and x1 <= rx1 + 1e-6 for rx0, ry, rx1 in rows)


def overlaps(box, x0, y0, x1, y1):
    return box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]


def region_of(regions, x0, y0, x1, y1):
    """The region holding the box, '-' outside all, None across a border."""
    for name, box in regions.items():
        if box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3]:
            return name
        if overlaps(box, x0, y0, x1, y1):
            return None
    return "-"


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    mix_path, lef_path, out = sys.argv[1:4]
    def_paths = sys.argv[4:]
    rows, blockages, regions, cells = read_def(def_paths[0])
    for path in def_paths[1:]:
        cells = cells + read_def(path)[3]
    widths = read_widths(lef_path)
    mix = read_mix(mix_path)
    width = two_rows(mix["logic"] + mix["register"], widths)
    height = 2 * ROW
    print(f"{len(cells)} cells, {len(rows)} rows, {len(blockages)} blockages, {len(regions)} regions; "
          f"island {width:.2f} x {height:.2f} um")

    xs = sorted({round(r[0], 2) for r in rows})
    x_min, x_max = min(r[0] for r in rows), max(r[2] for r in rows)
    ys = sorted({round(r[1], 2) for r in rows})
    places = []
    for y in ys[::2]:
        if y + ROW not in ys and not any(abs(v - (y + ROW)) < 1e-6 for v in ys):
            continue
        x = x_min
        while x + width <= x_max:
            x0 = round(round(x / SITE) * SITE, 2)
            x1 = x0 + width
            if (inside_rows(rows, x0, x1, y) and inside_rows(rows, x0, x1, y + ROW)
                    and not any(overlaps(b, x0, y, x1, y + height) for b in blockages)):
                region = region_of(regions, x0, y, x1, y + height)
                if region is not None:
                    places.append((x0, y, region))
            x += GRID_X
    print(f"{len(places)} legal places")

    cell_xy = np.array(cells)

    def cover(candidates, reach, label):
        """Greedy cover of the cells by island centres; cells that no candidate reaches are listed."""
        centres = np.array([(x0 + width / 2, y0 + height / 2) for x0, y0, _ in candidates])
        # cells near each candidate, by a bucket grid of the reach
        buckets = {}
        for i, (x, y) in enumerate(cells):
            buckets.setdefault((int(x // reach), int(y // reach)), []).append(i)
        near = []
        for cx, cy in centres:
            bx, by = int(cx // reach), int(cy // reach)
            ids = [i for dx in (-1, 0, 1) for dy in (-1, 0, 1) for i in buckets.get((bx + dx, by + dy), [])]
            ids = np.array(ids, dtype=int)
            if len(ids):
                d2 = (cell_xy[ids, 0] - cx) ** 2 + (cell_xy[ids, 1] - cy) ** 2
                ids = ids[d2 <= reach * reach]
            near.append(ids)
        reachable = np.zeros(len(cells), bool)
        for ids in near:
            reachable[ids] = True
        unreached = np.flatnonzero(~reachable)
        for i in unreached:
            d = np.sqrt(((centres - cell_xy[i]) ** 2).sum(axis=1)).min()
            print(f"{label}: cell at {cells[i][0]:.2f} {cells[i][1]:.2f} lies {d:.1f} um from the nearest place")
        uncovered = reachable.copy()
        # a cell that few places reach weighs more, so that it is covered before its places are taken
        options = np.zeros(len(cells))
        for ids in near:
            options[ids] += 1
        weight = np.where(options > 0, 1.0 / np.maximum(options, 1), 0.0)
        gains = np.array([weight[ids].sum() for ids in near])
        blocked = np.zeros(len(candidates), bool)
        chosen = []
        while uncovered.any():
            best = int(np.argmax(np.where(blocked, -1, gains)))
            if blocked[best] or gains[best] == 0:
                # cells whose places an island already holds: listed with their distance to the
                # nearest chosen island
                left = np.flatnonzero(uncovered)
                chosen_centres = centres[chosen]
                for i in left:
                    d = np.sqrt(((chosen_centres - cell_xy[i]) ** 2).sum(axis=1)).min()
                    print(f"{label}: cell at {cells[i][0]:.2f} {cells[i][1]:.2f} lies {d:.1f} um from the "
                          "nearest island, its free places taken")
                unreached = np.concatenate([unreached, left])
                break
            chosen.append(best)
            # places that overlap the chosen island, or stand within ISLAND_GAP of it, are taken
            bx, by = candidates[best][0], candidates[best][1]
            blocked |= ((np.abs(centres[:, 0] - (bx + width / 2)) < width + ISLAND_GAP)
                        & (np.abs(centres[:, 1] - (by + height / 2)) < height + ISLAND_GAP))
            newly = near[best][uncovered[near[best]]]
            uncovered[newly] = False
            # only candidates within two reaches lose gain
            cx, cy = centres[best]
            close = np.flatnonzero(np.abs(centres[:, 0] - cx) <= 2 * reach)
            for k in close:
                gains[k] = weight[near[k][uncovered[near[k]]]].sum()
        return chosen, unreached

    chosen, unreached = cover(places, REACH, "islands")
    centres_chosen = np.array([(places[k][0] + width / 2, places[k][1] + height / 2) for k in chosen])
    far = max([np.sqrt(((centres_chosen - cell_xy[i]) ** 2).sum(axis=1)).min() for i in unreached] or [0.0])
    islands = sorted((places[k] for k in chosen), key=lambda p: (p[0], p[1]))
    register_cover, _ = cover(islands, REGISTER_REACH, "register islands")
    registers = set(register_cover)
    registers |= {k for k, p in enumerate(islands) if p[2] == "west"}

    with open(out, "w") as handle:
        handle.write("# Spare-cell islands. Generated by tools/spare_islands.py from the routed layouts\n")
        for path in def_paths:
            handle.write(f"#   {LABELS.get(path, path)}\n")
        handle.write(f"# and the mix {mix_path}; do not edit.\n")
        handle.write(f"# Reach {REACH} um from an island centre to every standard cell of those layouts but "
                     f"{len(unreached)}, which no free place reaches, {far:.1f} um at most;\n")
        handle.write(f"# register islands within {REGISTER_REACH} um of every cell and all of the west zone.\n")
        handle.write(f"# Island {width:.2f} x {height:.2f} um, lower-left corner in um; region '-' is none.\n")
        handle.write("# name kind x y region\n")
        for k, (x0, y0, region) in enumerate(islands):
            kind = "register" if k in registers else "logic"
            handle.write(f"spare_i{k:02d} {kind} {x0:.2f} {y0:.2f} {region}\n")
    print(f"{len(islands)} islands, {len(registers)} with flops")


if __name__ == "__main__":
    main()
