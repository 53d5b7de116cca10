"""Base-layer XOR of two GDS files of sundog_ebc: every layer below Metal1 must be the same in both.
Runs in KLayout's Python ($PYTHON_EXE).

Usage: $PYTHON_EXE scripts/check_base_layers.py REFERENCE.gds CANDIDATE.gds --top sundog_ebc --report OUT.txt
           [--threads N] [--tile UM] [--all-layers]

A layer is a GDS layer/datatype pair. The layers of Metal1 and above are the routing metals and
their vias of the kit's layer map, with every datatype (drawing, pin, text, res, filler, ...):

    Metal1 8, Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67,
    TopVia1 125, TopMetal1 126, TopVia2 133, TopMetal2 134

Every other pair present in either file is a base layer and is compared: wells, Activ, GatPoly,
implants, Cont, and also the marker, recognition, boundary and text layers (DigiBnd, SRAM, Recog,
prBoundary, TEXT, ...) and any pair the kit does not name.

Each layer is flattened below the top cell in both files and XORed, tile by tile with KLayout's
tiling processor (merged polygons, so a shape cut in two or drawn twice is not a difference); the
XOR area is summed over the tiles, each clipped to its tile. Texts have no area: they are compared
as flat lists of (string, x, y). The report gives, for each layer, the flat shape and text counts
of both files, the XOR area and the text differences.

With --all-layers, Metal1 and above are held to the same rule as the base layers: every layer of
both files must be equal (a layout rebuilt unchanged, whose GDS differs only in the date records).

Exit status: 0 when every base layer is equal; 1 when a base layer differs, holds shapes in one
file only, or its texts differ; 2 when a file cannot be read, the top cell is missing in either,
the database units differ, or no base-layer shape is compared at all. Differences on Metal1 and
above are listed as changed layers and never fail the check.
"""

import argparse
import collections
import hashlib
import os
import sys
import time
import traceback

import klayout.db as db
import klayout.tl as tl

# Layer numbers of Metal1..TopMetal2 and their vias (sg13g2.lyp / sg13g2.map)
UPPER = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
}

# Names of the kit's layers that this design or a base-layer change would draw (sg13g2.lyp);
# a pair missing here is still compared and is reported by its numbers
LAYER_NAMES = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 9: "Passiv", 13: "BasPoly", 14: "pSD",
    15: "NLDB", 16: "DigiBnd", 24: "RES", 25: "SRAM", 26: "TRANS", 27: "IND", 28: "SalBlock",
    31: "NWell", 32: "nBuLay", 33: "EmWind", 35: "DeepCo", 36: "MIM", 39: "EdgeSeal", 40: "Substrate",
    41: "dfpad", 44: "ThickGateOx", 45: "PLDB", 46: "PWell", 48: "IC", 51: "HeatTrans", 52: "HeatRes",
    54: "FBE", 55: "EmPoly", 60: "DigiSub", 62: "NoDRC", 63: "TEXT", 68: "RadHard", 69: "MemCap",
    70: "Varicap", 83: "AntVia1", 84: "AntMetal2", 92: "RedBuLay", 93: "SMOS", 98: "Polimide",
    99: "Recog", 111: "EXTBlock", 112: "NLDD", 113: "PLDD", 114: "NExt", 115: "PExt", 116: "NExtHV",
    117: "PExtHV", 127: "INLDPWL", 128: "PolyRes", 129: "Vmim", 131: "nBuLayCut", 132: "AntMetal1",
    148: "NoRCX", 160: "NoMetFiller", 189: "prBoundary", 257: "isoNWell",
}
PURPOSES = {
    0: "drawing", 1: "label", 2: "pin", 3: "net", 4: "boundary", 10: "drawing0", 20: "mask", 21: "block",
    22: "filler", 23: "nofill", 24: "slit", 25: "text", 26: "OPC", 27: "iOPC", 28: "noqrc", 29: "res",
    30: "esd", 31: "diode", 32: "tsv", 33: "iprobe", 34: "diffprb", 35: "pillar", 36: "sbump",
    37: "otp", 38: "pdiode", 39: "mom", 100: "pcm",
}

DIFF_LOCATIONS = 5  # XOR shapes named per failing layer


class InputError(Exception):
    pass


def layer_name(pair):
    layer, datatype = pair
    name = UPPER.get(layer) or LAYER_NAMES.get(layer)
    if name is None:
        return f"{layer}/{datatype}"
    return f"{name}.{PURPOSES.get(datatype, str(datatype))} {layer}/{datatype}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: unreadable: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise InputError(f"{path}: no cell {top_name} (top cells: {tops})")
    return layout, top


def flat_counts(layout, top):
    """Flat shape and text counts of each layer pair below the top cell, from the hierarchy: each
    cell's own shapes times the number of times it is placed under the top."""
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = placed.get(index, 0)
        if times == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += times * instance.cell_inst.size()
    shapes = collections.Counter()
    texts = collections.Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        pair = (info.layer, info.datatype)
        for index, times in placed.items():
            cell_shapes = layout.cell(index).shapes(layer_index)
            count = cell_shapes.size()
            if count == 0:
                continue
            text_count = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes[pair] += times * (count - text_count)
            texts[pair] += times * text_count
    return shapes, texts, sum(placed.values()) - 1


def layer_index(layout, pair):
    return layout.find_layer(db.LayerInfo(pair[0], pair[1]))


def flat_texts(layout, top, pair):
    index = layer_index(layout, pair)
    if index is None:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def empty_iterator(layout, top):
    # A layer that the file lacks reads as empty
    return top.begin_shapes_rec(layout.layer())


def xor_layers(ref, cand, pairs, located, threads, tile_um):
    """XOR area (um2) of each pair, flat, over tiles; and the XOR shapes of the pairs in located."""
    ref_layout, ref_top = ref
    cand_layout, cand_top = cand
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = ref_layout.dbu
    areas = {}
    shapes = {}
    for number, pair in enumerate(pairs):
        for tag, (layout, top) in (("a", ref), ("b", cand)):
            index = layer_index(layout, pair)
            iterator = top.begin_shapes_rec(index) if index is not None else empty_iterator(layout, top)
            processor.input(f"{tag}{number}", iterator)
        areas[pair] = tl.Value(0.0)
        shapes[pair] = db.Region()
        processor.output(f"s{number}", areas[pair])
        script = f"var x = a{number} ^ b{number}; _output(s{number}, is_nil(_tile) ? x.area : x.area(_tile.bbox))"
        if pair in located:
            processor.output(f"x{number}", shapes[pair])
            script += f"; _output(x{number}, x, true)"
        processor.queue(script)
    processor.execute("base-layer XOR")
    dbu2 = ref_layout.dbu * ref_layout.dbu
    return {pair: (areas[pair].value * dbu2, shapes[pair]) for pair in pairs}


def text_diff(ref_texts, cand_texts):
    only_ref = ref_texts - cand_texts
    only_cand = cand_texts - ref_texts
    return only_ref, only_cand


class Done(Exception):
    def __init__(self, status):
        super().__init__(status)
        self.status = status


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--top", default="sundog_ebc")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4, help="at most 4 (default 4)")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um (default 200)")
    parser.add_argument("--all-layers", action="store_true",
                        help="fail on a difference on Metal1 and above too")
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))
    start = time.time()
    lines = []
    failures = []
    try:
        check(args, threads, start, lines, failures)
        status = 0
    except Done as done:
        status = done.status
    except Exception as error:  # any other failure of the check itself is an input error, not a pass
        traceback.print_exc()
        failures.append(f"check failed: {error}")
        lines.append(f"ERROR check failed: {error}")
        status = 2
    lines.append(f"time: {time.time() - start:.1f} s ({threads} threads, tiles of {args.tile:g} um)")
    scope = "ALL LAYERS" if args.all_layers else "BASE LAYERS"
    lines.append(f"{scope} {'PASS' if status == 0 else 'FAIL'}" + (f": {'; '.join(failures)}" if failures else ""))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


def check(args, threads, start, lines, failures):
    out = lines.append

    def finish(status):
        raise Done(status)

    out("Base-layer XOR of sundog_ebc (scripts/check_base_layers.py)")
    out(f"reference: {os.path.abspath(args.reference)}")
    out(f"candidate: {os.path.abspath(args.candidate)}")
    out(f"top cell:  {args.top}")

    loaded = []
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        try:
            layout, top = load(path, args.top)
        except InputError as error:
            failures.append(str(error))
            out(f"ERROR {role} {error}")
            finish(2)
        out(f"{role} file: {os.path.getsize(path)} bytes, SHA-256 {sha256(path)}, dbu {layout.dbu:g} um, "
            f"{layout.cells()} cells")
        loaded.append((layout, top))
    ref, cand = loaded
    if abs(ref[0].dbu - cand[0].dbu) > 1e-12:
        failures.append(f"database units differ ({ref[0].dbu:g} and {cand[0].dbu:g} um)")
        out(f"ERROR {failures[-1]}")
        finish(2)
    read_time = time.time() - start

    ref_shapes, ref_texts, ref_placed = flat_counts(*ref)
    cand_shapes, cand_texts, cand_placed = flat_counts(*cand)
    out(f"placed cells below the top: reference {ref_placed}, candidate {cand_placed}")
    present = {pair for pair in set(ref_shapes) | set(cand_shapes)
               if ref_shapes[pair] + ref_texts[pair] + cand_shapes[pair] + cand_texts[pair] > 0}
    base = sorted(pair for pair in present if pair[0] not in UPPER)
    upper = sorted(pair for pair in present if pair[0] in UPPER)

    out("")
    if args.all_layers:
        out("Layers of Metal1 and above (compared, failing as the base layers, --all-layers): "
            "Metal1..Metal5, TopMetal1, TopMetal2, Via1..Via4, TopVia1, TopVia2, every datatype")
    else:
        out("Layers of Metal1 and above (listed, never failing): "
            "Metal1..Metal5, TopMetal1, TopMetal2, Via1..Via4, TopVia1, TopVia2, every datatype")
    out("Base layers compared (every other pair in either file): "
        + (", ".join(layer_name(pair) for pair in base) or "none"))
    out("")

    compared = sum(ref_shapes[pair] + cand_shapes[pair] + ref_texts[pair] + cand_texts[pair] for pair in base)
    if compared == 0:
        failures.append("no base-layer shape compared")
        out("ERROR no shape or text below Metal1 in either file")
        finish(2)

    xor_start = time.time()
    located = set(base + upper) if args.all_layers else set(base)
    results = xor_layers(ref, cand, base + upper, located, threads, args.tile)
    xor_time = time.time() - xor_start

    text_start = time.time()
    text_results = {}
    for pair in base + upper:
        if ref_texts[pair] or cand_texts[pair]:
            text_results[pair] = text_diff(flat_texts(*ref, pair), flat_texts(*cand, pair))
    text_time = time.time() - text_start

    notes = []
    header = f"{'layer':34} {'shapes ref':>11} {'shapes cand':>11} {'texts ref':>10} {'texts cand':>10} " \
             f"{'XOR um2':>14} {'text diffs':>10}  result"

    def row(pair):
        area, _ = results[pair]
        only_ref, only_cand = text_results.get(pair, (collections.Counter(), collections.Counter()))
        text_diffs = sum(only_ref.values()) + sum(only_cand.values())
        problems = []
        in_ref = ref_shapes[pair] + ref_texts[pair] > 0
        in_cand = cand_shapes[pair] + cand_texts[pair] > 0
        if not in_ref:
            problems.append("only in candidate")
        if not in_cand:
            problems.append("only in reference")
        if area > 0:
            problems.append("XOR")
        elif in_ref and in_cand and ref_shapes[pair] != cand_shapes[pair]:
            notes.append(f"{layer_name(pair)}: shape counts differ, XOR empty (same merged geometry)")
        if text_diffs:
            problems.append("texts")
        line = f"{layer_name(pair):34} {ref_shapes[pair]:>11} {cand_shapes[pair]:>11} {ref_texts[pair]:>10} " \
               f"{cand_texts[pair]:>10} {area:>14.4f} {text_diffs:>10}  " + (", ".join(problems) or "same")
        return line, problems, area, only_ref, only_cand

    out("Base layers")
    out(header)
    details = []
    for pair in base:
        line, problems, area, only_ref, only_cand = row(pair)
        out(line)
        if problems:
            failures.append(f"{layer_name(pair)}: {', '.join(problems)}")
            details.append((pair, results[pair][1], only_ref, only_cand))
    out("")
    out("Metal1 and above")
    out(header)
    changed = []
    for pair in upper:
        line, problems, area, _, _ = row(pair)
        out(line)
        if problems:
            changed.append(f"{layer_name(pair)} ({', '.join(problems)}): XOR {area:.4f} um2")
            if args.all_layers:
                failures.append(f"{layer_name(pair)}: {', '.join(problems)}")
                details.append((pair, results[pair][1], *text_results.get(pair, (collections.Counter(), collections.Counter()))))
    out("")
    if args.all_layers:
        out("Changed layers (Metal1 and above, failing with --all-layers): " + (str(len(changed)) if changed else "none"))
    else:
        out("Changed layers (Metal1 and above, not failing): " + (str(len(changed)) if changed else "none"))
    for entry in changed:
        out(f"  {entry}")

    for pair, region, only_ref, only_cand in details:
        out("")
        out(f"Differences on {layer_name(pair)}:")
        if not region.is_empty():
            merged = region.merged()
            box = merged.bbox().to_dtype(ref[0].dbu)
            out(f"  {merged.count()} XOR polygons within ({box.left:.3f}, {box.bottom:.3f}) to "
                f"({box.right:.3f}, {box.top:.3f}) um; the first {DIFF_LOCATIONS}:")
            for number, polygon in enumerate(merged.each()):
                if number == DIFF_LOCATIONS:
                    break
                shape = polygon.bbox().to_dtype(ref[0].dbu)
                out(f"    ({shape.left:.3f}, {shape.bottom:.3f}) to ({shape.right:.3f}, {shape.top:.3f}) um, "
                    f"{polygon.area() * ref[0].dbu ** 2:.4f} um2")
        for label, texts in (("reference", only_ref), ("candidate", only_cand)):
            for number, (string, x, y) in enumerate(sorted(texts)):
                if number == DIFF_LOCATIONS:
                    break
                out(f"  text only in {label}: '{string}' at ({x * ref[0].dbu:.3f}, {y * ref[0].dbu:.3f}) um")

    for note in notes:
        out(f"note: {note}")
    out("")
    out(f"base layers compared: {len(base)}, {compared} flat shapes and texts in both files together")
    out(f"times: read {read_time:.1f} s, XOR {xor_time:.1f} s, texts {text_time:.1f} s")
    finish(1 if failures else 0)


if __name__ == "__main__":
    main()
