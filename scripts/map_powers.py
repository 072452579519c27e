#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict


def read_table(path):
    powers = {}
    by_cell = defaultdict(list)
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            watts = float(fields[-1])
            powers[fields[0]] = (fields[1], watts)
            by_cell[fields[1]].append(watts)
    means = {cell: sum(values) / len(values) for cell, values in by_cell.items()}
    return powers, means


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if not components:
        sys.exit(f"map_powers: no components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="instance power table of a sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    powers, means = read_table(args.table)
    components = read_components(args.def_file)

    # An instance of the same name and cell keeps its power. Any other takes the mean power of its
    # cell in the table, since repair, hold buffers and the clock tree name their cells anew in
    # every layout.
    counts = Counter()
    milliwatts = Counter()
    with open(args.out, "w") as handle:
        handle.write("instance\tcell\ttotal_w\n")
        for name, cell in components:
            if name in powers and powers[name][0] == cell:
                kind, watts = "by name", powers[name][1]
            elif cell in means:
                kind, watts = "by cell mean", means[cell]
            else:
                kind, watts = "not in the table", 0.0
            counts[kind] += 1
            milliwatts[kind] += watts * 1e3
            handle.write(f"{name}\t{cell}\t{watts:.6e}\n")
    if not counts["by name"]:
        sys.exit(f"map_powers: no instance of {args.def_file} is in {args.table}")
    for kind in ("by name", "by cell mean", "not in the table"):
        print(f"map_powers: {kind}: {counts[kind]} instances, {milliwatts[kind]:.1f} mW")


if __name__ == "__main__":
    main()
