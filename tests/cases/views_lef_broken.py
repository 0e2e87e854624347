#!/usr/bin/env python3
"""Writes a copy of a block's LEF broken in one way: a pin moved, a layer left open or a pin
without its antenna gate area."""

import argparse
import re
import sys


def pin_span(lines, pin):
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["PIN", pin]), None)
    if start is None:
        sys.exit(f"views_lef_broken: no pin {pin}")
    end = next(i for i in range(start, len(lines)) if lines[i].split()[:2] == ["END", pin])
    return start, end


def shift(lines, args):
    start, end = pin_span(lines, args.pin)
    moved = 0
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            lines[index] = re.sub(r"RECT .*;", f"RECT  {x1 + args.dx:g} {y1 + args.dy:g} {x2 + args.dx:g} {y2 + args.dy:g} ;",
                                  lines[index])
            moved += 1
    return f"{moved} shapes of {args.pin} moved by ({args.dx}, {args.dy}) um"


def unblock(lines, args):
    start = next(i for i, line in enumerate(lines) if line.split() == ["OBS"])
    index = next(i for i in range(start, len(lines)) if lines[i].split()[:2] == ["LAYER", args.layer])
    removed = 1
    del lines[index]
    while lines[index].split()[:1] == ["RECT"]:
        del lines[index]
        removed += 1
    return f"obstruction on {args.layer} removed ({removed} lines)"


def strip_antenna(lines, args):
    start, end = pin_span(lines, args.pin)
    kept = [line for line in lines[start:end] if not line.split()[:1] == ["ANTENNAGATEAREA"]]
    removed = end - start - len(kept)
    lines[start:end] = kept
    return f"{removed} ANTENNAGATEAREA lines of {args.pin} removed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    cases = parser.add_subparsers(dest="case", required=True)
    moved = cases.add_parser("shift")
    moved.add_argument("pin")
    moved.add_argument("dx", type=float)
    moved.add_argument("dy", type=float)
    moved.set_defaults(run=shift)
    opened = cases.add_parser("unblock")
    opened.add_argument("layer")
    opened.set_defaults(run=unblock)
    stripped = cases.add_parser("strip-antenna")
    stripped.add_argument("pin")
    stripped.set_defaults(run=strip_antenna)
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.readlines()
    text = args.run(lines, args)
    if text.startswith("0 "):
        sys.exit(f"views_lef_broken: nothing changed: {text}")
    with open(args.target, "w") as file:
        file.writelines(lines)
    print(f"views_lef_broken: {text}")


if __name__ == "__main__":
    main()
