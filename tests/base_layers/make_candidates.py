"""Bad and good candidates for scripts/check_base_layers.py, made from a reference GDS of sundog_ebc
with KLayout's Python ($PYTHON_EXE).

Usage: $PYTHON_EXE tests/base_layers/make_candidates.py REFERENCE.gds OUTDIR

Writes into OUTDIR one GDS per case and cases.txt, one tab-separated line per case: NAME, REFERENCE,
CANDIDATE, the check's expected exit status, and what the case is.
The cell chosen in each case is the instance of the named master nearest the centre of the top cell.
"""

import os
import sys

import klayout.db as db

TOP = "sundog_ebc"
SITE = 480  # one placement site of the kit's core rows, in dbu (0.48 um)
MOVED_MASTER = "sg13g2_inv_1"
FILLER_MASTER = "sg13g2_fill_1"
SWAP_FROM, SWAP_TO = "sg13g2_nand2_1", "sg13g2_nor2_1"  # both 1.92 um wide
METAL2 = db.LayerInfo(10, 0)
THICK_GATE_OX = db.LayerInfo(44, 0)  # not drawn in release 1.2


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"make_candidates: no cell {TOP} in {path}")
    return layout, top


def um(layout, value):
    return value * layout.dbu


def nearest_instance(layout, top, master):
    index = layout.cell_by_name(master)
    centre = top.bbox().center()
    best = None
    for instance in top.each_inst():
        if instance.cell_index != index:
            continue
        distance = instance.bbox().center().distance(centre)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        sys.exit(f"make_candidates: no instance of {master}")
    return best[1]


def where(layout, instance):
    box = instance.bbox()
    return f"at ({um(layout, box.left):.3f}, {um(layout, box.bottom):.3f}) um"


def width(layout, name):
    return layout.cell(layout.cell_by_name(name)).bbox_per_layer(layout.find_layer(db.LayerInfo(189, 4))).width()


def free_metal2_box(layout, top):
    """A 0.2 x 2 um box that Metal2 does not wholly cover, so that it changes Metal2."""
    metal2 = layout.find_layer(METAL2)
    bbox = top.bbox()
    step = 10000
    for y in range(bbox.bottom + step, bbox.top - step, step):
        for x in range(bbox.left + step, bbox.right - step, step):
            box = db.Box(x, y, x + 200, y + 2000)
            covered = db.Region(top.begin_shapes_rec_overlapping(metal2, box)) & db.Region(box)
            if covered.area() == 0:
                return box
    sys.exit("make_candidates: no free place on Metal2")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    reference = os.path.abspath(reference)
    cases = [("self", reference, 0, "the reference against itself")]

    def write(name, layout, expected, text):
        path = os.path.join(out_dir, name + ".gds")
        layout.write(path)
        cases.append((name, path, expected, text))
        print(f"make_candidates: {name}: {text}")

    # (a) one standard cell moved by one placement site
    layout, top = read(reference)
    instance = nearest_instance(layout, top, MOVED_MASTER)
    text = f"{MOVED_MASTER} {where(layout, instance)} moved right by {um(layout, SITE):.2f} um"
    instance.transform(db.Trans(SITE, 0))
    write("a_moved", layout, 1, text)

    # (b) one filler cell removed
    layout, top = read(reference)
    instance = nearest_instance(layout, top, FILLER_MASTER)
    text = f"{FILLER_MASTER} {where(layout, instance)} removed"
    instance.delete()
    write("b_filler_removed", layout, 1, text)

    # (c) one cell swapped for another master of the same width
    layout, top = read(reference)
    if width(layout, SWAP_FROM) != width(layout, SWAP_TO):
        sys.exit(f"make_candidates: {SWAP_FROM} and {SWAP_TO} differ in width")
    instance = nearest_instance(layout, top, SWAP_FROM)
    text = f"{SWAP_FROM} {where(layout, instance)} swapped for {SWAP_TO} (both {um(layout, width(layout, SWAP_FROM)):.2f} um wide)"
    instance.cell_index = layout.cell_by_name(SWAP_TO)
    write("c_swapped", layout, 1, text)

    # (d) a shape on Metal2 only: the base layers pass, Metal2 is listed as changed
    layout, top = read(reference)
    box = free_metal2_box(layout, top)
    top.shapes(layout.layer(METAL2)).insert(box)
    write("d_metal2", layout, 0, f"Metal2 box {box.to_dtype(layout.dbu)} um added in the top cell")

    # (e) a base layer that the reference lacks
    box = db.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000)
    top.shapes(layout.layer(THICK_GATE_OX)).insert(box)
    write("e_new_layer", layout, 1, f"Metal2 box and a ThickGateOx 44/0 box {box.to_dtype(layout.dbu)} um added")

    # (f) the top cell renamed
    layout, top = read(reference)
    top.name = TOP + "_renamed"
    write("f_no_top", layout, 2, f"top cell renamed {top.name}")

    # (g) unreadable files: text, and the reference cut short
    path = os.path.join(out_dir, "g_text.gds")
    with open(path, "w") as handle:
        handle.write("not a GDS file\n")
    cases.append(("g_text", path, 2, "a text file"))
    path = os.path.join(out_dir, "g_truncated.gds")
    with open(reference, "rb") as source, open(path, "wb") as target:
        target.write(source.read(1 << 20))
    cases.append(("g_truncated", path, 2, "the reference's first MiB"))

    # (h) nothing below Metal1 in either file: a top cell with one Metal1 box
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    top.shapes(layout.layer(db.LayerInfo(8, 0))).insert(db.Box(0, 0, 1000, 1000))
    path = os.path.join(out_dir, "h_metal1_only.gds")
    layout.write(path)
    cases.append(("h_zero_shapes", path, 2, "a file with one Metal1 box against itself (no base-layer shape)", path))

    # (i) small files: a base-layer shape beyond the reference's extent, and a label moved on TEXT
    def small(name, extra):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(TOP)
        activ = top.shapes(layout.layer(db.LayerInfo(1, 0)))
        activ.insert(db.Box(0, 0, 1000, 1000))
        activ.insert(db.Box(1000000, 1000000, 1001000, 1001000))
        text = top.shapes(layout.layer(db.LayerInfo(63, 0)))
        extra(layout, top, activ, text)
        path = os.path.join(out_dir, name + ".gds")
        layout.write(path)
        return path

    small_ref = small("i_small_ref", lambda layout, top, activ, text: text.insert(db.Text("nmos", 500, 500)))
    path = small("i_small_outside", lambda layout, top, activ, text: (
        text.insert(db.Text("nmos", 500, 500)), activ.insert(db.Box(3000000, 3000000, 3001000, 3001000))))
    cases.append(("i_outside", path, 1, "small files: an Activ box 2 mm beyond the reference's extent", small_ref))
    path = small("i_small_text", lambda layout, top, activ, text: text.insert(db.Text("nmos", 501, 500)))
    cases.append(("i_text_moved", path, 1, "small files: a TEXT label moved by 1 nm", small_ref))
    cases.append(("i_small_self", small_ref, 0, "small files: one against itself", small_ref))

    with open(os.path.join(out_dir, "cases.txt"), "w") as handle:
        for name, path, expected, text, *own_reference in cases:
            handle.write(f"{name}\t{(own_reference or [reference])[0]}\t{path}\t{expected}\t{text}\n")


if __name__ == "__main__":
    main()
