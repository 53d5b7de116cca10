"""GDS of the routed sundog_ebc: streams the final DEF with the kit's layer map and puts the kit's
standard-cell and SRAM layouts in place of the LEF views. Runs in KLayout's Python ($PYTHON_EXE).

Usage: $PYTHON_EXE scripts/merge_gds.py FINAL.def OUT.gds
"""

import os
import re
import sys

import klayout.db as db

TOP = "sundog_ebc"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
# The kit's SRAM layouts hold empty placeholder cells
ALLOW_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
    gds = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
        os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in SRAMS
    ]
    tech = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt")
    layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    for path in lefs + gds + [tech, layer_map]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing kit file {path}")
    return lefs, gds, tech, layer_map


def def_component_count(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^COMPONENTS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"merge_gds: no COMPONENTS section in {def_path}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, out_path = sys.argv[1], sys.argv[2]
    lefs, gds_files, tech_file, layer_map = kit_paths()

    # Absolute LEF and map paths: the .lyt's own would count from the DEF's folder, and a DEF read
    # without its LEF loses its vias with only a warning
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.map_file = layer_map
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"merge_gds: no cell {TOP} in {def_path}")

    # Via cells stay; every cell view from the LEF is emptied and filled from the kit's GDS
    via_cells = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            via_cells += 1
            continue
        cell.clear()
    for path in gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(TOP)
    merged_top.copy_tree(top)

    # Checks: every cell has a layout, none is orphaned, the signal vias came through, and the top
    # holds every component of the DEF
    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
            errors.append(f"cell {cell.name} has no layout")
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"orphan cell {cell.name}")
    if via_cells == 0:
        errors.append("no via cells: the DEF was read without its LEF")
    components = def_component_count(def_path)
    instances = sum(
        1 for instance in merged_top.each_inst() if not merged.cell(instance.cell_index).name.startswith("VIA_")
    )
    if instances != components:
        errors.append(f"{instances} cell instances in the top, {components} components in the DEF")
    for error in errors:
        print(f"merge_gds: ERROR {error}")
    if errors:
        sys.exit(1)

    merged.write(out_path)
    print(f"merge_gds: {out_path}: {instances} instances, {via_cells} via cells, {merged.cells()} cells")


if __name__ == "__main__":
    main()
