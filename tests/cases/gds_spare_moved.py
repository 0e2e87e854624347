import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one spare cell moved along its row.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the GDS was streamed from")
    parser.add_argument("--lef", required=True, help="LEF with the spare's master, for its size")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spare", required=True, help="instance name of the spare")
    parser.add_argument("--shift", type=float, default=0.46, help="um to the right, two sites by default")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # PLACE IN THE DEF
    units = None
    place = None
    pattern = re.compile(r"^\s*-\s+" + re.escape(args.spare) + r"\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(args.def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                place = (match.group(1), int(match.group(2)) / units, int(match.group(3)) / units)
                break
    if place is None:
        sys.exit(f"gds_spare_moved: no component {args.spare} in {args.def_file}")
    master, x, y = place

    size = None
    with open(args.lef) as file:
        inside = False
        for line in file:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
    if size is None:
        sys.exit(f"gds_spare_moved: no size of {master} in {args.lef}")

    # INSTANCE IN THE GDS
    # The stream keeps no instance names, so the spare is the instance of its master whose
    # outline, as the LEF gives it, starts at the DEF place.
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    outline = db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))
    found = []
    for instance in top.each_inst():
        if instance.cell.name != master:
            continue
        box = outline.transformed(instance.cplx_trans)
        if abs(box.left * layout.dbu - x) < 0.001 and abs(box.bottom * layout.dbu - y) < 0.001:
            found.append(instance)
    if len(found) != 1:
        sys.exit(f"gds_spare_moved: {len(found)} instances of {master} at ({x} {y}) in {args.gds}")
    instance = found[0]
    instance.transform(db.Trans(db.Vector(round(args.shift / layout.dbu), 0)))
    layout.write(args.output)
    print(f"gds_spare_moved: {args.spare} ({master}) moved {args.shift} um from ({x} {y}), in {args.output}")


if __name__ == "__main__":
    main()
