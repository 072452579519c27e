#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_floorplan import CheckError, read_settings, setting

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    masters.append(words[2])
    raise CheckError("%s: no COMPONENTS section" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    limit = setting(read_settings(args.settings), "slvt_share_max", float)
    counts = Counter()
    physical, other = 0, Counter()
    for master in read_masters(args.def_file):
        flavour = FLAVOUR.search(master)
        if PHYSICAL_ONLY.match(master):
            physical += 1
        elif flavour:
            counts[flavour.group(1)] += 1
        else:
            other[master] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError("%s: no standard cells" % args.def_file)

    for flavour in ("SL", "L", "R"):
        print("threshold %-4s %7d cells %6.1f%%" % (NAMES[flavour], counts[flavour], 100.0 * counts[flavour] / cells))
    print("left out: %d tap, fill and decap cells, %s" %
          (physical, ", ".join("%d %s" % (count, master) for master, count in sorted(other.items())) or "no macros"))
    share = counts["SL"] / cells
    print("check slvt_share %.4f" % share)
    if share > limit:
        print("FAIL slvt_share: %.4f is above %.2f" % (share, limit))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("vt_report: error: %s" % error)
        sys.exit(1)
