#!/usr/bin/env python3
"""Checks the scan chain list against a netlist and writes the chain lengths as plusargs."""

import argparse
import re
import sys

CELL_PATTERN = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(")
FLOP_PATTERN = re.compile(r"^sky130_fd_sc_hd__s(e?)df[a-z]+_[0-9]+$")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split()
            if text.startswith("chain "):
                if len(fields) != 5 or not fields[1].isdigit() or not fields[4].isdigit():
                    raise SystemExit(f"{path}:{number}: cannot read chain header: {text}")
                index = int(fields[1])
                if index in chains:
                    raise SystemExit(f"{path}:{number}: chain {index} listed twice")
                current = {"clock": fields[2], "port": fields[3], "length": int(fields[4]), "flops": []}
                chains[index] = current
            elif text.startswith("  ") and len(fields) == 1 and current is not None:
                current["flops"].append(fields[0].replace("\\[", "[").replace("\\]", "]"))
            else:
                raise SystemExit(f"{path}:{number}: cannot read line: {text}")
    return chains


def read_flops(path):
    flops = set()
    with open(path) as file:
        for line in file:
            match = CELL_PATTERN.match(line)
            if match and FLOP_PATTERN.match(match.group(1)):
                flops.add(match.group(2).lstrip("\\"))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitching")
    parser.add_argument("--netlist", required=True, help="netlist that holds the chains")
    parser.add_argument("--count", type=int, default=16, help="number of chains on the scan ports")
    parser.add_argument("--output", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    errors = []
    if sorted(chains) != list(range(args.count)):
        errors.append(f"chains listed: {sorted(chains)}, expected 0 to {args.count - 1}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            errors.append(f"chain {index}: header gives {chain['length']} flops, {len(chain['flops'])} are listed")
        if chain["length"] == 0:
            errors.append(f"chain {index} is empty")

    # CHAINS AGAINST THE NETLIST
    netlist_flops = read_flops(args.netlist)
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(listed) != len(set(listed)):
        errors.append(f"{len(listed) - len(set(listed))} flops are listed on more than one chain or twice")
    missing = sorted(set(listed) - netlist_flops)
    unchained = sorted(netlist_flops - set(listed))
    for name in missing[:10]:
        errors.append(f"listed flop not in the netlist: {name}")
    for name in unchained[:10]:
        errors.append(f"scan flop on no chain: {name}")
    if len(missing) > 10 or len(unchained) > 10:
        errors.append(f"{len(missing)} listed flops missing and {len(unchained)} scan flops unchained in all")

    if errors:
        for error in errors:
            print(f"scan_shift: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as file:
        file.write(f"+chain_count={args.count}\n")
        for index, chain in sorted(chains.items()):
            file.write(f"+chain_length_{index}={chain['length']}\n")
    lengths = [chain["length"] for chain in chains.values()]
    print(f"scan_shift: {len(chains)} chains, {len(listed)} flops, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
