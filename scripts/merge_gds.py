#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge in the standard cells' layouts."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_technology(lyt_path):
    tree = ElementTree.parse(lyt_path)
    lefdef = tree.getroot().find("reader-options/lefdef")
    if lefdef is None:
        sys.exit(f"merge_gds: no LEF/DEF reader options in {lyt_path}")
    entries = re.findall(r"'([^']*)'", lefdef.findtext("layer-map") or "")
    if not entries:
        sys.exit(f"merge_gds: no LEF/DEF layer map in {lyt_path}")
    return "\n".join(entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # LEF paths are given in full, because the reader counts them from the DEF's folder and, with a
    # technology LEF it cannot find, drops every routing via with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_regions = False
    config.produce_placement_blockages = False
    mapping = db.LayerMap.from_string(read_technology(args.lyt))
    config.layer_map = mapping
    config.create_other_layers = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no top cell {args.top}")

    # CELL LAYOUTS
    # Each LEF macro that the DEF placed takes its content from the libraries; the LEF view it had
    # is cleared first, so that only the drawn layout remains. Vias stay as the DEF drew them.
    library = db.Layout()
    for gds in args.gds:
        library.read(gds)
    macros = set()
    for lef in args.lef:
        with open(lef) as handle:
            macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    children = {layout.cell(index).name for index in top.each_child_cell()}
    placed = children & macros
    missing = []
    for name in sorted(placed):
        source = library.cell(name)
        if source is None:
            if not any(name.startswith(prefix) for prefix in args.allow_empty):
                missing.append(name)
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
    if missing:
        sys.exit(f"merge_gds: {len(missing)} placed cells have no layout: {' '.join(missing[:10])}")

    # VIAS
    # Every via that the DEF's wiring names must have become a cell of the layout.
    used = set()
    with open(args.def_file) as handle:
        for line in handle:
            used.update(re.findall(r"\)\s+((?:VIA|via)\w*)\s*;?$", line.strip()))
    made = {layout.cell(index).name for index in range(layout.cells())}
    lost = sorted(name for name in used if name not in placed and f"VIA_{name}" not in made and name not in made)
    if lost:
        sys.exit(f"merge_gds: {len(lost)} vias of the DEF have no layout: {' '.join(lost[:10])}")

    # LEFTOVER TOP CELLS
    # Cells of the libraries that nothing places come along with copy_tree only as children; no
    # other top cell may remain.
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge_gds: top cells {tops}, expected {args.top} alone")

    layout.write(args.out)
    print(f"merge_gds: {args.out}: {len(placed)} cell types, {len(used)} via names, top {args.top}")


if __name__ == "__main__":
    main()
