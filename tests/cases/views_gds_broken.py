#!/usr/bin/env python3
"""Writes a copy of a block's GDS broken in one way: a pin left on the pin datatype alone, or one
cell instance removed."""

import argparse
import sys

import klayout.db as db

LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20


def undraw(layout, top, args):
    shapes = []
    inside = False
    layer = None
    with open(args.lef) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["PIN", args.pin]:
                inside = True
            elif words[:2] == ["END", args.pin]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                shapes.append((layer, [float(word) for word in words[1:5]]))
    removed = 0
    for layer, (x1, y1, x2, y2) in shapes:
        index = layout.find_layer(LAYERS[layer], DRAWING)
        box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
        for shape in list(top.shapes(index).each_touching(box)):
            top.shapes(index).erase(shape)
            removed += 1
    return removed, f"drawn shapes at pin {args.pin} removed"


def drop_cell(layout, top, args):
    for instance in top.each_inst():
        if instance.cell.name == args.master:
            instance.delete()
            return 1, f"instance of {args.master} removed"
    return 0, f"no instance of {args.master}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    cases = parser.add_subparsers(dest="case", required=True)
    undrawn = cases.add_parser("undraw")
    undrawn.add_argument("lef")
    undrawn.add_argument("pin")
    undrawn.set_defaults(run=undraw)
    dropped = cases.add_parser("drop-cell")
    dropped.add_argument("master")
    dropped.set_defaults(run=drop_cell)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    count, text = args.run(layout, layout.top_cell(), args)
    if not count:
        sys.exit(f"views_gds_broken: nothing changed: {text}")
    layout.write(args.target)
    print(f"views_gds_broken: {count} {text}")


if __name__ == "__main__":
    main()
