#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
TESTBENCH_INPUTS = ["core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "scan_en", "test_mode"]


class ChainError(Exception):
    pass


# NETLIST

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    inputs = []
    loads = defaultdict(list)
    drivers = {}
    masters = {}
    for statement in text.split(";"):
        statement = statement.strip()
        port = re.match(r"^input\s+(?:\[\d+:\d+\]\s+)?(\w+)$", statement)
        if port:
            inputs.append(port.group(1))
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("module", "output", "wire"):
            continue
        master, name = cell.group(1), cell.group(2)
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", cell.group(3)):
            if (SCAN_FLOP.match(master) and pin == "QN") or \
               ((BUFFER.match(master) or INVERTER.match(master)) and pin == "Y"):
                drivers[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    return inputs, loads, drivers, masters


# TRACE
# From a net through buffers and inverters to the one scan input or chain end that it reaches.
# None stands for the chain end, False for none or more than one stop.

def next_stop(net, end, loads, drivers, masters):
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append((None, inversions))
        for inst, pin in loads.get(net, []):
            master = masters[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((inst, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and (inst, "Y") in drivers:
                queue.append((drivers[(inst, "Y")], inversions + bool(INVERTER.match(master))))
    return found[0] if len(found) == 1 else (False, 0)


def trace(chain, loads, drivers, masters):
    net = "%s[%d]" % (SCAN_IN, chain)
    end = "%s[%d]" % (SCAN_OUT, chain)
    flops, inversions, seen = 0, 0, set()
    while True:
        stop, found = next_stop(net, end, loads, drivers, masters)
        inversions += found
        if stop is None:
            return flops, inversions, True
        if stop is False or stop in seen or (stop, "QN") not in drivers:
            return flops, inversions, False
        seen.add(stop)
        flops += 1
        inversions += 1
        net = drivers[(stop, "QN")]


# STITCH REPORT

def read_stitch_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise ChainError("%s: no chains" % path)
    return chains


# OUTPUT
# A package of the chain table, and a wrapper that ties every functional input low and leaves the
# clocks, resets and test pins to the testbench.

def write_testbench_side(path, sources, chain_count, lengths, inverts, inputs):
    ports = ["input wire %s" % name for name in TESTBENCH_INPUTS]
    ports += ["input wire [%d:0] %s" % (chain_count - 1, SCAN_IN), "output wire [%d:0] %s" % (chain_count - 1, SCAN_OUT)]
    connections = [".%s('0)" % name for name in inputs if name not in TESTBENCH_INPUTS + [SCAN_IN]]
    connections += [".%s(%s)" % (name, name) for name in TESTBENCH_INPUTS + [SCAN_IN, SCAN_OUT]]
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_chains.py from %s.\n" % " and ".join(sources))
        handle.write("package reloc_scan_chains_pkg;\n")
        handle.write("  localparam int CHAIN_COUNT = %d;\n" % chain_count)
        handle.write("  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(map(str, lengths)))
        handle.write("  localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{%s};\n" % ", ".join(map(str, inverts)))
        handle.write("  localparam int LONGEST_CHAIN = %d;\n" % max(lengths))
        handle.write("endpackage\n\n")
        handle.write("module reloc_scan_dut (\n  %s\n);\n" % ",\n  ".join(ports))
        handle.write("  reloc dut (\n    %s\n  );\nendmodule\n" % ",\n    ".join(connections))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="SystemVerilog file of the chain table and the tied netlist")
    args = parser.parse_args()

    stitched = read_stitch_report(args.stitch_report)
    if sorted(stitched) != list(range(args.chains)):
        raise ChainError("%s lists chains %s, not 0 to %d" % (args.stitch_report, sorted(stitched), args.chains - 1))
    inputs, loads, drivers, masters = read_netlist(args.netlist)
    scan_flops = sum(1 for master in masters.values() if SCAN_FLOP.match(master))
    stitched_flops = sum(length for _, length in stitched.values())
    if scan_flops != stitched_flops:
        raise ChainError("the netlist has %d scan flops, the stitch report %d" % (scan_flops, stitched_flops))

    # Lengths are those of the stitch, so that a chain that the netlist shortens fails in
    # simulation. Polarity comes from the netlist: every QN inverts, and so does every inverter.
    lengths, inverts = [], []
    for chain in range(args.chains):
        clock, length = stitched[chain]
        flops, inversions, complete = trace(chain, loads, drivers, masters)
        note = "" if complete and flops == length else ", the netlist trace stops after %d flops" % flops
        print("chain %2d %-8s %5d flops, %s%s" % (chain, clock, length, "inverting" if inversions % 2 else "true", note))
        lengths.append(length)
        inverts.append(inversions % 2)

    write_testbench_side(args.out, [args.netlist, args.stitch_report], args.chains, lengths, inverts, inputs)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError, ValueError) as error:
        print("scan_chains: error: %s" % error)
        sys.exit(1)
