#!/usr/bin/env python3
import argparse
import re
import sys


def first_and_last(report):
    flops = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^chain\s+(\d+)\s+\w+\s+\d+ flops, from (\S+) to (\S+)$", line.strip())
            if match:
                flops[int(match.group(1))] = [match.group(2).replace("\\", ""), match.group(3).replace("\\", "")]
    return flops


def scan_input(text, flop):
    # The netlist writes an instance name with brackets as an escaped identifier.
    name = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
    match = re.search(r"^ SDF\w+ " + name + r"\s*\(.*?\.SI\(([^()]+)\)", text, re.M | re.S)
    if not match:
        sys.exit("break_chains: no scan flop %s" % flop)
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--cut", type=int, required=True, help="chain whose last flop loses its scan input")
    parser.add_argument("--swap", type=int, nargs=2, required=True, help="chains whose first flops trade scan inputs")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    flops = first_and_last(args.stitch_report)
    with open(args.netlist) as handle:
        text = handle.read()

    edits = []
    start, end = scan_input(text, flops[args.cut][1])
    edits.append((start, end, "1'b0"))
    first = scan_input(text, flops[args.swap[0]][0])
    second = scan_input(text, flops[args.swap[1]][0])
    edits.append((first[0], first[1], text[second[0]:second[1]]))
    edits.append((second[0], second[1], text[first[0]:first[1]]))
    for start, end, net in sorted(edits, reverse=True):
        print("break_chains: scan input %s becomes %s" % (text[start:end], net))
        text = text[:start] + net + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
