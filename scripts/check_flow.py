#!/usr/bin/env python3
"""Judge the "check NAME VALUE" lines of a flow stage against signoff/pending."""
import argparse
import re
import sys

LIMITS = {
    "unconstrained_endpoints": lambda v: v == 0,
    "illegal_macros": lambda v: v == 0,
    "unconnected_supply_pins": lambda v: v == 0,
    "placement_errors": lambda v: v == 0,
    "name_clashes": lambda v: v == 0,
    "unrouted_nets": lambda v: v == 0,
    "router_violations": lambda v: v == 0,
    "setup_slack_ns": lambda v: v >= 0.0,
    "hold_slack_ns": lambda v: v >= 0.0,
    "unclocked_sinks": lambda v: v == 0,
    "insertion_ns": lambda v: v <= 0.380,
    "skew_ns": lambda v: v <= 0.060,
    "port_spread_ns": lambda v: v <= 0.030,
}


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="stage name used in the pending keys")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--expect", default="unconstrained_endpoints,illegal_macros,unconnected_supply_pins,name_clashes,placement_errors,setup_slack_ns,hold_slack_ns", help="checks that must appear, with commas")
    parser.add_argument("log")
    args = parser.parse_args()

    seen = {}
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"^check (\S+) (\S+)$", line.strip())
            if match:
                seen[match.group(1)] = float(match.group(2))
    listed = pending_keys(args.pending)
    failed = 0
    for name in args.expect.split(","):
        key = f"flow_{args.stage}_{name}"
        if name not in seen:
            print(f"FAIL {key}: no figure in {args.log}")
            failed += 1
        elif LIMITS[name](seen[name]):
            print(f"pass {key}: {seen[name]:g}")
        elif key in listed:
            print(f"open {key}: {seen[name]:g}, listed in {args.pending}")
        else:
            print(f"FAIL {key}: {seen[name]:g}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
