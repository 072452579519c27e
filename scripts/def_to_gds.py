#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose LEF/DEF layer map is used")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Cells stay LEF abstracts (outline, pins, obstructions), which is enough to see each layer
    # that the layout uses.
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("def_to_gds: %s gave no top cell" % args.def_file)
    layout.write(args.out)
    print("def_to_gds: %s, %d cells, %d layers, written to %s" % (top.name, layout.cells(), layout.layers(), args.out))


if __name__ == "__main__":
    main()
