#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "V0", "V1", "V2", "V3", "V4", "V5", "V6"}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
WEST_PORTS = re.compile(r"^(apb_|scan_|test_mode$|core_clk$|apb_clk$|core_rst_n$|apb_rst_n$)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SETTINGS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#", 1)[0].strip()
            match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError("settings: %s is not set" % name)
    return kind(settings[name])


# LEF

def read_lefs(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, directions


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        found[match.group(1)] = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError("%s: no ROW" % path)
    design["rows"] = [tuple(int(value) / scale if index in (0, 1, 4, 5) else int(value)
                            for index, value in enumerate(row)) for row in rows]
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in found:
            raise CheckError("%s: no %s section" % (path, name))
    design.update(found)
    design.setdefault("BLOCKAGES", [])
    design.setdefault("SPECIALNETS", [])
    design["scale"] = scale
    return design


def components(design):
    result = {}
    for words in design["COMPONENTS"]:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / design["scale"], int(words[index + 3]) / design["scale"], words[index + 5])
        result[name] = (master, place)
    return result


def pins(design):
    result = {}
    for words in design["PINS"]:
        if words[0] != "-":
            continue
        entry = {"net": None, "direction": None, "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                entry["place"] = (int(words[index + 2]) / design["scale"], int(words[index + 3]) / design["scale"])
        result[words[1]] = entry
    return result


def nets(design):
    members = {}
    for words in design["NETS"]:
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        members[words[1]] = connections
    return members


def wiring_layers(design):
    layers = set()
    for section in ("NETS", "SPECIALNETS"):
        for words in design[section]:
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
                    layers.add(words[index + 1])
    return layers


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, problems, summary):
        if problems:
            self.failed += 1
            print("FAIL %s: %s" % (name, summary))
            for problem in problems[:20]:
                print("    " + problem)
            if len(problems) > 20:
                print("    ... and %d more" % (len(problems) - 20))
        else:
            print("PASS %s: %s" % (name, summary))


def core_box(design, settings):
    row_height = setting(settings, "row_height", float)
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]), 0.0, 0.0]
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        core[2] = max(core[2], x + count_x * step_x)
        core[3] = max(core[3], y + count_y * (step_y if step_y else row_height))
    return core


def check_utilization(design, parts, sizes, settings, report):
    target = setting(settings, "core_utilization", float)
    growth = setting(settings, "utilization_growth_max", float)
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    missing = set()
    for master, place in parts.values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    problems = ["no LEF size for %s" % master for master in sorted(missing)]
    utilization = area / core_area if core_area else 0.0
    if not target <= utilization <= target + growth:
        problems.append("utilization %.3f lies outside %.3f to %.3f" % (utilization, target, target + growth))
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    ratio = width / height
    aspect = setting(settings, "aspect_ratio", float)
    if abs(ratio - aspect) > 0.01 * aspect:
        problems.append("die aspect ratio %.3f, not %.3f" % (ratio, aspect))
    outline = (setting(settings, "die_width", float), setting(settings, "die_height", float))
    if abs(width - outline[0]) > 0.001 or abs(height - outline[1]) > 0.001:
        problems.append("die %.3f x %.3f um, not the fixed %.3f x %.3f um" % (width, height, outline[0], outline[1]))
    report.result("utilization", problems, "%.3f of a %.1f um2 core (planned %.3f), die %.2f x %.2f um, aspect %.3f"
                  % (utilization, core_area, target, width, height, ratio))


def macro_boxes(parts, sizes):
    boxes = {}
    for name, (master, place) in parts.items():
        if master.startswith("fake") and place:
            width, height = sizes.get(master, (0.0, 0.0))
            x, y, orient = place
            boxes[name] = (master, orient, (x, y, x + width, y + height))
    return boxes


def check_keepouts(design, boxes, settings, report):
    halo = setting(settings, "macro_halo", float)
    scale = design["scale"]
    blockages = []
    for words in design["BLOCKAGES"]:
        if "PLACEMENT" not in words or "SOFT" in words or "PARTIAL" in words:
            continue
        numbers = [int(word) / scale for word in words if re.match(r"^-?\d+$", word)]
        for index in range(0, len(numbers) - 3, 4):
            blockages.append(numbers[index:index + 4])
    core = core_box(design, settings)
    problems = []
    for name, (_, _, box) in sorted(boxes.items()):
        want = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(b[0] <= want[0] + 0.001 and b[1] <= want[1] + 0.001 and
                      b[2] >= want[2] - 0.001 and b[3] >= want[3] - 0.001 for b in blockages)
        if not covered:
            problems.append("%s has no hard placement keep-out of %.2f um" % (plain(name), halo))
    report.result("keep-outs", problems, "%d macros, %d placement blockages" % (len(boxes), len(blockages)))


def check_pins(ports, design, report):
    lx, ly, ux, uy = design["die"]
    problems = []
    host_spans = defaultdict(list)
    for name, entry in sorted(ports.items()):
        if entry["place"] is None:
            problems.append("%s is not placed" % name)
            continue
        x, y = entry["place"]
        if abs(y - uy) < 1.0:
            edge = "north"
        elif abs(y - ly) < 1.0:
            edge = "south"
        elif abs(x - lx) < 1.0:
            edge = "west"
        elif abs(x - ux) < 1.0:
            edge = "east"
        else:
            edge = "inside"
        host = re.match(r"^h([0-3])_", name)
        if host:
            want = "north"
            host_spans[int(host.group(1))].append(x)
        elif re.match(r"^m[01]_", name):
            want = "south"
        elif WEST_PORTS.match(name):
            want = "west"
        elif entry.get("supply"):
            continue
        else:
            want = "none"
        if edge != want:
            problems.append("%s is on the %s edge, wants %s" % (name, edge, want))
    for host in range(3):
        if host_spans[host] and host_spans[host + 1] and max(host_spans[host]) > min(host_spans[host + 1]):
            problems.append("h%d pins reach east of h%d pins" % (host, host + 1))
    report.result("pin sides", problems, "%d pins" % len(ports))


def check_macros(boxes, design, settings, report):
    bank_regexp = re.compile(setting(settings, "ram_bank_regexp"))
    ram = setting(settings, "ram_master")
    regfile = setting(settings, "regfile_master")
    centre = (design["die"][0] + design["die"][2]) / 2.0
    problems = []
    counts = defaultdict(int)
    # The staging macros stand in the spine, east of the west group and west of the east group.
    west_edge, east_edge, ram_top = None, None, None
    for name, (master, _, box) in boxes.items():
        bank = bank_regexp.search(plain(name))
        if master != ram or not bank:
            continue
        if int(bank.group(1)) < 4:
            west_edge = box[2] if west_edge is None else max(west_edge, box[2])
        else:
            east_edge = box[0] if east_edge is None else min(east_edge, box[0])
        ram_top = box[3] if ram_top is None else max(ram_top, box[3])
    for name, (master, orient, box) in sorted(boxes.items()):
        counts[master] += 1
        if orient not in ORIENTATIONS:
            problems.append("%s is placed %s, not R0, MY, MX or R180" % (plain(name), orient))
        middle = (box[0] + box[2]) / 2.0
        if master == ram:
            bank = bank_regexp.search(plain(name))
            if not bank:
                problems.append("%s names no bank" % plain(name))
                continue
            west = int(bank.group(1)) < 4
            if west != (middle < centre):
                problems.append("%s of bank %s lies in the %s group" % (plain(name), bank.group(1), "east" if west else "west"))
        elif master == regfile:
            if west_edge is None or east_edge is None or box[0] < west_edge - 0.001 or box[2] > east_edge + 0.001:
                problems.append("%s lies outside the spine between the directory groups" % plain(name))
            elif box[3] > ram_top + 0.001:
                problems.append("%s reaches above the directory groups" % plain(name))
    if counts[ram] != 16 or counts[regfile] != 4:
        problems.append("%d %s and %d %s placed, want 16 and 4" % (counts[ram], ram, counts[regfile], regfile))
    report.result("macros", problems, "%d macros placed" % len(boxes))


def check_scan(parts, ports, members, directions, settings, report):
    chain_count = setting(settings, "scan_chain_count", int)
    apb_chain = setting(settings, "scan_apb_chain", int)
    sync = re.compile(setting(settings, "scan_sync_regexp"))
    first_stage = setting(settings, "scan_sync_first_stage", int)
    scan_in = setting(settings, "scan_in_port")
    scan_out = setting(settings, "scan_out_port")

    net_of = {}
    loads = defaultdict(list)
    port_of_net = {}
    for net, connections in members.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of_net.setdefault(net, []).append(pin)
            else:
                net_of[(inst, pin)] = net
                loads[net].append((inst, pin))

    def direction(inst, pin):
        return directions.get(parts[inst][0], {}).get(pin, "")

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = ""
        for port in port_of_net.get(net, []):
            if ports.get(port, {}).get("direction") == "INPUT":
                root = port
        if not root and depth < 64:
            for inst, pin in loads[net]:
                if direction(inst, pin) != "OUTPUT":
                    continue
                master = parts[inst][0]
                inputs = ["CLK"] if master.startswith("ICG") else \
                    [name for name, kind in directions.get(master, {}).items() if kind == "INPUT"]
                for name in inputs:
                    if (inst, name) in net_of:
                        root = clock_root(net_of[(inst, name)], depth + 1)
                        break
        roots[net] = root
        return root

    def next_stop(net, end):
        # Scan inputs, and this chain's scan output, reached from a net through buffers and inverters.
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of_net.get(current, []):
                if port == end:
                    found.append(("PIN", port))
            for inst, pin in loads[current]:
                master = parts[inst][0]
                if pin == "SI" and master.startswith("SDF"):
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master) and direction(inst, pin) == "INPUT":
                    for name, kind in directions.get(master, {}).items():
                        if kind == "OUTPUT" and (inst, name) in net_of:
                            queue.append(net_of[(inst, name)])
        return found

    problems = []
    chains = 0
    flops_in_chains = 0
    for chain in range(chain_count):
        start = "%s[%d]" % (scan_in, chain)
        end = "%s[%d]" % (scan_out, chain)
        if start not in ports or ports[start]["net"] is None:
            problems.append("chain %d: no %s" % (chain, start))
            continue
        want = "apb_clk" if chain == apb_chain else "core_clk"
        net = ports[start]["net"]
        flops = []
        seen = set()
        while True:
            stops = next_stop(net, end)
            if len(stops) != 1:
                problems.append("chain %d: after %s the chain reaches %d scan inputs or outputs" %
                                (chain, plain(flops[-1]) if flops else start, len(stops)))
                break
            inst, pin = stops[0]
            if inst == "PIN":
                break
            if inst in seen:
                problems.append("chain %d loops at %s" % (chain, plain(inst)))
                break
            seen.add(inst)
            flops.append(inst)
            clock = clock_root(net_of.get((inst, "CLK"), ""))
            if clock != want:
                problems.append("chain %d: %s is clocked by %s, not %s" % (chain, plain(inst), clock or "nothing", want))
            if (inst, "QN") not in net_of:
                problems.append("chain %d: %s drives nothing" % (chain, plain(inst)))
                break
            net = net_of[(inst, "QN")]
        if flops:
            chains += 1
            flops_in_chains += len(flops)
            stage = sync.search(plain(flops[-1]))
            if stage and int(stage.group(1)) == first_stage:
                problems.append("chain %d ends on the synchronizer first stage %s" % (chain, plain(flops[-1])))
        else:
            problems.append("chain %d holds no flop" % chain)
    scan_flops = sum(1 for master, _ in parts.values() if master.startswith("SDF"))
    if flops_in_chains != scan_flops:
        problems.append("%d of %d scan flops are on a chain" % (flops_in_chains, scan_flops))
    extra = [name for name in ports if re.match(r"^%s\[(\d+)\]$" % re.escape(scan_in), name)
             and int(re.match(r"^%s\[(\d+)\]$" % re.escape(scan_in), name).group(1)) >= chain_count]
    if extra:
        problems.append("more scan inputs than %d chains: %s" % (chain_count, ", ".join(extra)))
    report.result("scan chains", problems, "%d chains, %d flops" % (chains, flops_in_chains))


def check_layers(design, ports, settings, report):
    problems = []
    for name in ("max_routing_layer", "min_routing_layer", "min_clock_layer"):
        if setting(settings, name) not in ALLOWED_LAYERS:
            problems.append("settings: %s is %s" % (name, setting(settings, name)))
    for name in ("pin_hor_layers", "pin_ver_layers"):
        for layer in setting(settings, name).split():
            if layer not in ALLOWED_LAYERS:
                problems.append("settings: %s holds %s" % (name, layer))
    for name, entry in sorted(ports.items()):
        for layer in entry["layers"]:
            if layer not in ALLOWED_LAYERS:
                problems.append("pin %s is on %s" % (name, layer))
    for layer in sorted(wiring_layers(design)):
        if layer not in ALLOWED_LAYERS:
            problems.append("wiring on %s" % layer)
    report.result("routing layers", problems, "pins and wires on M1 to M7 only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, directions = read_lefs(args.lef)
    design = read_def(args.def_file)
    parts = components(design)
    ports = pins(design)
    for words in design["SPECIALNETS"]:
        if len(words) > 1 and words[0] == "-" and words[1] in ports:
            ports[words[1]]["supply"] = True
    for name, entry in ports.items():
        if entry["net"] in ("VDD", "VSS"):
            entry["supply"] = True
    members = nets(design)
    boxes = macro_boxes(parts, sizes)

    report = Report()
    for check in (lambda: check_utilization(design, parts, sizes, settings, report),
                  lambda: check_keepouts(design, boxes, settings, report),
                  lambda: check_pins(ports, design, report),
                  lambda: check_macros(boxes, design, settings, report),
                  lambda: check_scan(parts, ports, members, directions, settings, report),
                  lambda: check_layers(design, ports, settings, report)):
        check()
    if report.failed:
        print("check_floorplan: %d checks failed" % report.failed)
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print("check_floorplan: error: %s" % error)
        sys.exit(1)
