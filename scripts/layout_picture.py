#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

STYLE = {
    "macros": (0x303030, 0x101010),
    "straps": (0xd08040, 0xd08040),
    "frame": (0x000000, 0x000000),
    "text": (0x000000, 0x000000),
}

UNITS = [
    ("host ports", ("u_host",), 0x4e79a7),
    ("decoders", ("g_decoder",), 0xa0cbe8),
    ("crossbars", ("u_xbar",), 0xff9da7),
    ("tracker", ("u_tracker",), 0xe15759),
    ("directory", ("u_directory",), 0x59a14f),
    ("copy engine", ("u_copy_engine",), 0xb07aa1),
    ("media ports", ("u_media",), 0xedc948),
    ("APB", ("u_apb", "u_regs", "u_core_reset_sync"), 0x76b7b2),
]
NEUTRAL = ("clock tree, unassigned", 0xbab0ac)
CLOCK = len(UNITS)
UNASSIGNED = -1
CLOCK_TREE_PREFIXES = ("clkbuf_", "clock_trunk_")
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")
MAX_NET_PINS = 32
SOLID = 0
HOLLOW = 1

OVERFLOW_STEPS = [(1, 0xfdae61), (2, 0xf46d43), (3, 0xd73027), (4, 0xa50026), (5, 0x49006a)]


class InputError(Exception):
    pass


# LEF

def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# DEF

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRAP = re.compile(r"(?:NEW|ROUTED) M7 (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.names = []
        self.masters = []
        self.boxes = []
        self.index = {}
        self.straps = []
        self.pin_net = []
        self.pin_cell = []
        self.net_total = 0


def read_def(path, sizes):
    design = Design()
    section = None
    declared = {}
    statement = []
    statement_line = 0
    net_open = False
    components_seen = 0

    def fail(number, message):
        raise InputError("%s:%d: %s" % (path, number, message))

    def add_component(number, text):
        match = COMPONENT.match(text)
        if not match:
            fail(number, "component statement not understood: %s" % text[:120])
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(number, "component %s has master %s, which no LEF defines" % (name, master))
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x), float(y)
        design.index[name] = len(design.names)
        design.names.append(name)
        design.masters.append(master)
        design.boxes.append((x, y, x + width * design.units, y + height * design.units))

    def add_net(number, text):
        head = text.split(" + ", 1)[0].rstrip(" ;")
        connections = CONNECTION.findall(head)
        if len(head.split()) != 2 + 4 * len(connections):
            fail(number, "net connections not understood: %s" % head[:120])
        if " USE CLOCK" in text or len(connections) >= MAX_NET_PINS:
            return
        net = design.net_total - 1
        for instance, pin in connections:
            if instance == "PIN":
                continue
            cell = design.index.get(instance)
            if cell is None:
                fail(number, "net connects %s, which is no component" % instance)
            design.pin_net.append(net)
            design.pin_cell.append(cell)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split(None, 2)
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or net_open:
                    fail(statement_line, "%s statement without its end" % section)
                seen = components_seen if section == "COMPONENTS" else design.net_total
                if section in ("COMPONENTS", "NETS") and seen != declared[section]:
                    fail(number, "%s declares %d statements and holds %d" % (section, declared[section], seen))
                section = None
            elif section == "COMPONENTS":
                if stripped.startswith("-"):
                    if statement:
                        fail(statement_line, "component statement without its end")
                    statement = [stripped]
                    statement_line = number
                    components_seen += 1
                elif statement:
                    statement.append(stripped)
                else:
                    fail(number, "line outside a component statement")
                if stripped.endswith(";"):
                    add_component(statement_line, " ".join(statement))
                    statement = []
            elif section == "NETS":
                if stripped.startswith("- "):
                    if net_open:
                        fail(statement_line, "net statement without its end")
                    statement = [stripped]
                    statement_line = number
                    design.net_total += 1
                    net_open = True
                elif statement and stripped.startswith("("):
                    statement.append(stripped)
                elif not net_open or not stripped.startswith(("+", "NEW", ";")):
                    fail(number, "line outside a net statement")
                if statement and (" + " in stripped or stripped.startswith("+") or stripped.endswith(";")):
                    add_net(statement_line, " ".join(statement))
                    statement = []
                if stripped.endswith(";"):
                    net_open = False
            elif section == "SPECIALNETS":
                match = STRAP.search(line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x0, y0 = float(x0), float(y0)
                    x1 = x0 if x1 == "*" else float(x1)
                    y1 = y0 if y1 == "*" else float(y1)
                    half = float(width) / 2
                    design.straps.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            elif words[0] == "UNITS":
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", stripped)
                if not match:
                    fail(number, "UNITS not understood")
                design.units = float(match.group(1))
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                if len(numbers) != 4:
                    fail(number, "DIEAREA is not a rectangle")
                design.die = tuple(numbers)
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                if section != "SPECIALNETS":
                    if len(words) < 2 or not words[1].isdigit():
                        fail(number, "%s without a count" % section)
                    declared[section] = int(words[1])
    if section:
        raise InputError("%s: ends inside %s" % (path, section))
    if design.die is None:
        raise InputError("%s: no DIEAREA" % path)
    if "COMPONENTS" not in declared or "NETS" not in declared:
        raise InputError("%s: no COMPONENTS or no NETS" % path)
    return design


# UNITS

def unit_by_name(name):
    if name.startswith(CLOCK_TREE_PREFIXES):
        return CLOCK
    head = name.split(".", 1)[0]
    for index, (label, prefixes, colour) in enumerate(UNITS):
        if head.startswith(prefixes):
            return index
    return UNASSIGNED


# Most cells that synthesis and repair made (_12345_, remapNNN, rebufferNNN, holdNNN) carry no unit
# name. Each round, every unassigned cell takes the unit held by most of its assigned neighbours on
# nets under MAX_NET_PINS pins, clock nets left out, and a tie goes to the unit listed first. The
# rounds stop when no cell changes, and cells that no such net reaches stay unassigned.
def assign_units(design, logic):
    labels = numpy.array([unit_by_name(name) for name in design.names], dtype=numpy.int64)
    named_count = int(numpy.count_nonzero((labels[logic] >= 0) & (labels[logic] < CLOCK)))
    pin_net = numpy.array(design.pin_net, dtype=numpy.int64)
    pin_cell = numpy.array(design.pin_cell, dtype=numpy.int64)
    count = len(UNITS)
    rounds = 0
    while True:
        pin_label = labels[pin_cell]
        voting = (pin_label >= 0) & (pin_label < count)
        waiting = pin_label == UNASSIGNED
        if not waiting.any():
            break
        net_votes = numpy.bincount(pin_net[voting] * count + pin_label[voting],
                                   minlength=design.net_total * count).reshape(design.net_total, count)
        cell_votes = numpy.zeros((len(labels), count))
        for unit in range(count):
            cell_votes[:, unit] = numpy.bincount(pin_cell[waiting], weights=net_votes[pin_net[waiting], unit],
                                                 minlength=len(labels))
        taken = (labels == UNASSIGNED) & (cell_votes.max(axis=1) > 0)
        if not taken.any():
            break
        labels[taken] = cell_votes.argmax(axis=1)[taken]
        rounds += 1
    inside = labels[logic]
    assigned = int(numpy.count_nonzero((inside >= 0) & (inside < count)))
    print("picture: %d cells, %d by name, %d by nets in %d rounds, %d clock tree, %d unassigned"
          % (len(inside), named_count, assigned - named_count, rounds,
             int(numpy.count_nonzero(inside == CLOCK)), int(numpy.count_nonzero(inside == UNASSIGNED))))
    return labels


# CONGESTION REPORT

REPORT_TYPE = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
REPORT_SOURCES = re.compile(r"srcs:( net:\S+)*$")
REPORT_COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
REPORT_BOX = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")


def read_congestion(path):
    entries = []
    expect = 0
    direction = None
    overflow = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if expect == 0 and not text:
                continue
            pattern = (REPORT_TYPE, REPORT_SOURCES, REPORT_COMMENT, REPORT_BOX)[expect]
            match = pattern.match(text)
            if not match:
                what = ("a violation type", "the sources", "capacity and usage", "a bbox")[expect]
                raise InputError("%s:%d: expected %s, read: %s" % (path, number, what, text[:120]))
            if expect == 0:
                direction = match.group(1)
            elif expect == 2:
                # The congestion field is taken as the overflow, not usage less capacity. Their sum is the
                # router's logged total, and at a few cells with usage equal to capacity it reads 1.
                overflow = int(match.group(3))
                if overflow <= 0:
                    raise InputError("%s:%d: congestion %d on an overflowed cell" % (path, number, overflow))
            elif expect == 3:
                box = tuple(float(value) for value in match.groups())
                entries.append((direction, overflow, box))
            expect = (expect + 1) % 4
    if expect:
        raise InputError("%s: ends inside an entry" % path)
    return entries


# DRAWING

# Overflowed gcells are about one pixel wide, so each is drawn at least this wide (um) about its centre.
MARK_WIDTH = 1.5


def text_size(die):
    return (die[2] - die[0]) / 50


def text_region(text, x, y, size, units):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 1.0 / units, size / units / generator.dheight())
    return region.moved(int(x), int(y))


def new_layout(units):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLE)}
    return layout, top, layers


def frame_die(top, layers, die, units):
    outline = db.Region(db.Box(*[int(value) for value in die]))
    top.shapes(layers["frame"]).insert(outline - outline.sized(-int(text_size(die) / 6)))


def legend_text(top, layers, text, die, row, units):
    size = text_size(die)
    y = die[1] - (row + 1) * 1.8 * size
    top.shapes(layers["text"]).insert(text_region(text, die[0], y, size, units))


def legend_swatches(top, layers, items, die, row, columns, units):
    size = text_size(die)
    step = (die[2] - die[0]) / columns
    for position, (label, layer) in enumerate(items):
        x = die[0] + (position % columns) * step
        y = die[1] - (row + 1 + position // columns) * 1.8 * size
        top.shapes(layer).insert(db.Box(int(x), int(y), int(x + size), int(y + size)))
        top.shapes(layers["text"]).insert(text_region(label, x + 1.5 * size, y, size, units))


# KLayout paints the later entries of the layer list over the earlier ones.
def save(layout, styles, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, pattern, *transparent in styles:
        properties = lay.LayerPropertiesNode()
        properties.transparent = bool(transparent)
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = layout.top_cell().dbbox()
    margin = box.width() * 0.01
    view.zoom_box(box.enlarged(margin, margin))
    height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
    view.save_image(path, width, height)


def draw_units(design, labels, logic, macro, path, width):
    units = design.units
    layout, top, layers = new_layout(units)
    unit_layers = [layout.layer(100 + number, 0) for number in range(len(UNITS) + 1)]
    regions = [db.Region() for _ in unit_layers]
    for cell, (x0, y0, x1, y1) in enumerate(design.boxes):
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if macro[cell]:
            top.shapes(layers["macros"]).insert(box)
        elif logic[cell]:
            label = labels[cell]
            regions[label if 0 <= label < len(UNITS) else len(UNITS)].insert(box)
    for layer, region in zip(unit_layers, regions):
        top.shapes(layer).insert(region.merged())
    for x0, y0, x1, y1 in design.straps:
        top.shapes(layers["straps"]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    frame_die(top, layers, design.die, units)
    names = [label for label, prefixes, colour in UNITS] + [NEUTRAL[0]]
    legend_swatches(top, layers, list(zip(names, unit_layers)), design.die, 0, 5, units)

    colours = [colour for label, prefixes, colour in UNITS] + [NEUTRAL[1]]
    styles = [(layer, colour, colour, SOLID) for layer, colour in zip(unit_layers, colours)]
    styles.append((layers["macros"], *STYLE["macros"], SOLID))
    styles.append((layers["straps"], *STYLE["straps"], SOLID, "transparent"))
    styles += [(layers[name], *STYLE[name], SOLID) for name in ("frame", "text")]
    save(layout, styles, path, width)


def draw_congestion(design, entries, report, macro, path, width):
    units = design.units
    layout, top, layers = new_layout(units)
    step_layers = [layout.layer(200 + number, 0) for number in range(len(OVERFLOW_STEPS))]
    for cell, (x0, y0, x1, y1) in enumerate(design.boxes):
        if macro[cell]:
            top.shapes(layers["macros"]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    per_gcell = {}
    for direction, overflow, box in entries:
        per_gcell[box] = per_gcell.get(box, 0) + overflow
    for (x0, y0, x1, y1), overflow in sorted(per_gcell.items(), key=lambda item: item[1]):
        step = min(overflow, len(OVERFLOW_STEPS)) - 1
        half_x = max(x1 - x0, MARK_WIDTH) / 2 * units
        half_y = max(y1 - y0, MARK_WIDTH) / 2 * units
        centre_x, centre_y = (x0 + x1) / 2 * units, (y0 + y1) / 2 * units
        top.shapes(step_layers[step]).insert(db.Box(int(centre_x - half_x), int(centre_y - half_y),
                                                    int(centre_x + half_x), int(centre_y + half_y)))
    frame_die(top, layers, design.die, units)
    horizontal = sum(1 for entry in entries if entry[0] == "Horizontal")
    total = sum(entry[1] for entry in entries)
    lines = ["%d overflowed gcells, %d horizontal, %d vertical" % (len(entries), horizontal, len(entries) - horizontal),
             "total overflow %d tracks (%s)" % (total, report)]
    print("congestion: %s, %s" % tuple(lines))
    for row, line in enumerate(lines):
        legend_text(top, layers, line, design.die, row, units)
    labels = ["%d" % value for value, colour in OVERFLOW_STEPS]
    labels[-1] += " or more"
    labels[0] = "overflow " + labels[0]
    legend_swatches(top, layers, list(zip(labels, step_layers)), design.die, len(lines), len(OVERFLOW_STEPS), units)

    styles = [(layers["macros"], *STYLE["macros"], HOLLOW)]
    styles += [(layer, colour, colour, SOLID) for layer, (value, colour) in zip(step_layers, OVERFLOW_STEPS)]
    styles += [(layers[name], *STYLE[name], SOLID) for name in ("frame", "text")]
    save(layout, styles, path, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--congestion-out")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    if bool(args.congestion) != bool(args.congestion_out):
        parser.error("--congestion and --congestion-out go together")

    try:
        entries = read_congestion(args.congestion) if args.congestion else None
        sizes = macro_sizes(args.lef)
        design = read_def(args.def_file, sizes)
    except (InputError, OSError) as error:
        print("picture: %s" % error, file=sys.stderr)
        return 1

    # Filler and tap cells would cover the whole core, so they are not drawn.
    macro = numpy.array([sizes[master][1] > 2.0 for master in design.masters], dtype=bool)
    physical = numpy.array([master.startswith(PHYSICAL_MASTERS) for master in design.masters], dtype=bool)
    logic = ~macro & ~physical
    labels = assign_units(design, logic)
    draw_units(design, labels, logic, macro, args.out, args.width)
    if entries is not None:
        report = os.path.basename(args.congestion)
        draw_congestion(design, entries, report, macro, args.congestion_out, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
