#!/usr/bin/env python3
"""Writes a copy of a placed netlist in which one scan chain skips a flop."""

import argparse
import re
import sys


def chain_flops(path, chain):
    flops = []
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif line.startswith("  ") and current == chain:
                flops.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return flops


def instance_span(lines, name):
    header = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\\?" + re.escape(name) + r"\s*\(")
    for start, line in enumerate(lines):
        if header.match(line):
            end = start
            while ");" not in lines[end]:
                end += 1
            return start, end
    raise SystemExit(f"scan_flop_bypassed: no instance {name} in the netlist")


def scan_data_net(lines, span):
    for index in range(span[0], span[1] + 1):
        match = re.search(r"\.SCD\(([^)]*)\)", lines[index])
        if match:
            return index, match
    raise SystemExit("scan_flop_bypassed: flop has no SCD connection")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="flop whose predecessor is skipped")
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if not 1 <= args.position < len(flops):
        print(f"scan_flop_bypassed: chain {args.chain} has {len(flops)} flops", file=sys.stderr)
        return 1
    with open(args.netlist) as file:
        lines = file.readlines()

    # The flop at the position takes the scan data of its predecessor, so the chain is one
    # flop shorter than the list says.
    skipped = flops[args.position - 1]
    _, feed = scan_data_net(lines, instance_span(lines, skipped))
    index, target = scan_data_net(lines, instance_span(lines, flops[args.position]))
    lines[index] = lines[index][:target.start()] + f".SCD({feed.group(1)})" + lines[index][target.end():]

    with open(args.output, "w") as file:
        file.writelines(lines)
    print(f"scan_flop_bypassed: chain {args.chain} skips {skipped} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
