#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_numbers(properties_file, names):
    # Entries read "80 / 0 M8 drawing", with the GDS layer and datatype in <source>.
    numbers = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        words = (entry.findtext("name") or "").split()
        source = entry.findtext("source") or ""
        if len(words) >= 4 and words[3] in names and "/" in source:
            numbers.setdefault(words[3], set()).add(int(source.split("/")[0]))
    missing = [name for name in names if name not in numbers]
    if missing:
        sys.exit("check_gds_layers: %s names no %s" % (properties_file, ", ".join(missing)))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that must hold no shape")
    args = parser.parse_args()

    numbers = layer_numbers(args.layer_properties, args.layers)
    layout = db.Layout()
    layout.read(args.gds)
    if layout.top_cell() is None:
        sys.exit("check_gds_layers: %s has no top cell" % args.gds)

    # Every datatype of a layer counts, in every cell of the library, placed or not.
    shapes = {}
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        shapes[(info.layer, info.datatype)] = count
        total += count
    if total == 0:
        sys.exit("check_gds_layers: %s holds no shapes" % args.gds)

    found = 0
    for name in args.layers:
        for number in sorted(numbers[name]):
            count = sum(value for (layer, _), value in shapes.items() if layer == number)
            found += count
            print("%-3s layer %3d: %d shapes" % (name, number, count))
    print("check gds_upper_layer_shapes %d" % found)
    if found:
        print("FAIL gds layers: %d shapes on %s" % (found, ", ".join(args.layers)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
