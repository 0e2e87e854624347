#!/usr/bin/env python3
"""Copy a netlist with one two-input AND of a chosen unit turned into an OR."""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)sky130_fd_sc_hd__and2_(\d+)(\s+)(\S+)(\s*\()(.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--unit", default="u_decide", help="instance whose nets the gate must touch")
    parser.add_argument("--instance", help="name of the gate, instead of the first that touches the unit")
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", help="file that gets the name of the flipped gate")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # GATE CHOICE
    # The gate is picked by the nets on its pins, because a flat netlist names cells by number.
    unit_net = re.compile(r"\\" + re.escape(args.unit) + r"\.")
    chosen = None
    for match in CELL.finditer(text):
        name = match.group(4)
        if args.instance is not None:
            if name.lstrip("\\") == args.instance.lstrip("\\"):
                chosen = match
                break
        elif unit_net.search(match.group(6)):
            chosen = match
            break
    if chosen is None:
        target = args.instance if args.instance is not None else f"and2 on a net of {args.unit}"
        sys.exit(f"equiv_flipped_gate: found no {target} in {args.netlist}")

    # FLIP
    drive = chosen.group(2)
    start, end = chosen.span()
    flipped = chosen.group(0).replace(f"sky130_fd_sc_hd__and2_{drive}", f"sky130_fd_sc_hd__or2_{drive}", 1)
    with open(args.output, "w") as output:
        output.write(text[:start] + flipped + text[end:])
    if args.record:
        with open(args.record, "w") as record:
            record.write(chosen.group(4).lstrip("\\") + "\n")
    pins = " ".join(chosen.group(6).split())
    print(f"equiv_flipped_gate: {chosen.group(4)} and2_{drive} -> or2_{drive} ({pins}), written to {args.output}")


if __name__ == "__main__":
    main()
