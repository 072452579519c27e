#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import CheckError, read_settings, setting


# LEF

def layer_rules(path, names):
    rules = {}
    with open(path) as handle:
        text = handle.read()
    for name in names:
        block = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (name, name), text, re.M | re.S)
        if not block:
            raise CheckError("%s: no layer %s" % (path, name))
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", block.group(1), re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
        if not direction or not spacing:
            raise CheckError("%s: layer %s has no DIRECTION or SPACING" % (path, name))
        rules[name] = (direction.group(1), float(spacing.group(1)))
    return rules


# DEF

def read_def(path, nets):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("%s: no UNITS" % path)
    scale = float(units.group(1))

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError("%s: no ROW" % path)
    tracks = defaultdict(list)
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start), int(count), int(step)))

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError("%s: no SPECIALNETS section" % path)
    wires = defaultdict(list)
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        wires_of_net(words, wires)
    return scale, rows, tracks, wires


def wires_of_net(words, wires):
    # Each ROUTED or NEW part is a layer, a width and a path of points; * repeats a coordinate.
    index = 0
    while index < len(words):
        if words[index] == "RECT" and words[index - 1] == "+":
            layer = words[index + 1]
            x1, y1, x2, y2 = (int(words[index + position]) for position in (3, 4, 7, 8))
            wires[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 10
            continue
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index += 1
            continue
        layer, width = words[index + 1], int(words[index + 2])
        index += 3
        points = []
        while index < len(words) and words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT"):
            if words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index += 3
                while words[index] != ")":
                    index += 1
            index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                wires[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            elif x1 == x2:
                wires[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))


def core_box(rows, row_height):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in ((int(value) for value in row) for row in rows):
        boxes.append((x, y, x + count_x * step_x, y + count_y * (step_y or row_height)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# SHARE
# A track is blocked where its centre line lies inside a supply wire grown by the layer's minimum
# spacing. The share is the blocked length of the layer's routing tracks over their length across
# the core, so a strap that stops short counts only where it runs.

def track_share(layer, direction, spacing, scale, core, tracks, wires):
    axis = "Y" if direction == "HORIZONTAL" else "X"
    if (layer, axis) not in tracks:
        raise CheckError("no %s TRACKS for %s" % (axis, layer))
    low, high = (core[1], core[3]) if axis == "Y" else (core[0], core[2])
    along_low, along_high = (core[0], core[2]) if axis == "Y" else (core[1], core[3])
    positions = sorted({start + step * index for start, count, step in tracks[(layer, axis)]
                        for index in range(count) if low <= start + step * index <= high})
    if not positions:
        raise CheckError("no %s track lies across the core" % layer)

    if not wires.get(layer):
        raise CheckError("no supply wire on %s" % layer)
    grow = round(spacing * scale)
    blocked = defaultdict(list)
    for x1, y1, x2, y2 in wires.get(layer, []):
        across = (y1 - grow, y2 + grow) if axis == "Y" else (x1 - grow, x2 + grow)
        along = (x1 - grow, x2 + grow) if axis == "Y" else (y1 - grow, y2 + grow)
        for position in positions:
            if across[0] < position < across[1]:
                blocked[position].append((max(along[0], along_low), min(along[1], along_high)))

    covered = 0
    for position, spans in blocked.items():
        end = along_low
        for start, stop in sorted(spans):
            start = max(start, end)
            if stop > start:
                covered += stop - start
                end = stop
    return len(positions), len(blocked), covered / float(len(positions) * (along_high - along_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = {layer: setting(settings, "grid_%s_share_max" % layer.lower(), float) for layer in args.layers}
    rules = layer_rules(args.lef, args.layers)
    scale, rows, tracks, wires = read_def(args.def_file, set(args.nets))
    core = core_box(rows, round(setting(settings, "row_height", float) * scale))

    failed = 0
    for layer in args.layers:
        direction, spacing = rules[layer]
        count, touched, share = track_share(layer, direction, spacing, scale, core, tracks, wires)
        print("%s: %d supply wires, %d of %d tracks under them (spacing %.3f um), share %.4f, limit %.2f" %
              (layer, len(wires.get(layer, [])), touched, count, spacing, share, limits[layer]))
        print("check grid_share_%s %.4f" % (layer, share))
        if share > limits[layer]:
            print("FAIL grid_share_%s: %.4f is above %.2f" % (layer, share, limits[layer]))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("grid_share: error: %s" % error)
        sys.exit(1)
