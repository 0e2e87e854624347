#!/usr/bin/env python3
"""Writes a copy of a netlist in which one flop has lost its asynchronous reset."""

import argparse
import re
import sys

RESET_PINS = {"RESET_B": "1'b1", "SET_B": "1'b1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop", default="u_ahb.status_events[0]",
                        help="start of the flop's instance name, brackets unescaped")
    args = parser.parse_args()

    header = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\\?" + re.escape(args.flop) + r"\S*\s*\(")
    with open(args.netlist) as file:
        lines = file.readlines()

    matches = [index for index, line in enumerate(lines) if header.match(line)]
    if len(matches) != 1:
        print(f"reset_removed: {len(matches)} instances match {args.flop}, expected one", file=sys.stderr)
        return 1

    # The flop should hold its state, so that the unknown start outlasts the reset.
    index = matches[0]
    changed = 0
    while True:
        line = lines[index]
        for pin, level in RESET_PINS.items():
            line, count = re.subn(r"\." + pin + r"\s*\([^)]*\)", f".{pin}({level})", line)
            changed += count
        lines[index] = line
        if ");" in line:
            break
        index += 1
    if changed != 1:
        print(f"reset_removed: {args.flop} has {changed} reset pins, expected one", file=sys.stderr)
        return 1

    with open(args.output, "w") as file:
        file.writelines(lines)
    print(f"reset_removed: reset of {args.flop} tied inactive in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
