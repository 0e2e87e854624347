#!/usr/bin/env python3
"""Picture of the routing in a window of a DEF: the wires of the clock nets that carry a
non-default rule with the band of the rule's spacing around them, the wires of the nets named
with --net, and every other wire in grey, on met1 to met3.

Draws the wires as the DEF's routes give them: each segment at its layer's width, each via as
the pad of the layer named before it, and RECT patches as written."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--net", action="append", default=[], help="a net drawn in colour")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Widths of the layers, and the spacing of the clock rule, in um (the kit's technology LEF and the
# tree's rule CTS_NDR_0, as the database gives them).
WIDTH = {"met1": 0.14, "met2": 0.14, "met3": 0.30}
RULE_SPACING = {"met1": 0.40, "met2": 0.64, "met3": 0.705}
PAD = {"met1": 0.17, "met2": 0.16, "met3": 0.165}
x0, y0, x1, y1 = args.area

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if units is None or section is None:
    sys.exit("spacing_picture: no UNITS or NETS in the DEF")
dbu = float(units.group(1))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
# kind: 1 clock wire, 2 clock band, 3 named net, 4 other wire; datatype is the metal number
layer_index = {}


def shape(kind, metal, box):
    if metal not in WIDTH:
        return False
    if box.right < x0 or box.left > x1 or box.top < y0 or box.bottom > y1:
        return False
    key = (kind, metal)
    if key not in layer_index:
        layer_index[key] = layout.layer(kind, int(metal[3:]))
    top.shapes(layer_index[key]).insert(box)
    return True


counts = {"clock": 0, "named": 0, "other": 0}
named_seen = set()
for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
    name = block.split(None, 1)[0]
    ruled = "NONDEFAULTRULE" in block
    if name in args.net:
        kind = 3
        named_seen.add(name)
    elif ruled:
        kind = 1
    else:
        kind = 4
    drawn = False
    for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        part = part.split("+")[0].strip().rstrip(";").strip()
        words = part.split()
        if not words:
            continue
        metal = words[0]
        rest = re.sub(r"^\S+\s+(TAPER\s+)?", "", part)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        coordinates = []
        for px, py in points:
            x = coordinates[-1][0] if px == "*" else float(px) / dbu
            y = coordinates[-1][1] if py == "*" else float(py) / dbu
            coordinates.append((x, y))
        tail = re.sub(r"\([^)]*\)", "", rest).split()
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        boxes = []
        if rect and coordinates:
            cx, cy = coordinates[0]
            rx0, ry0, rx1, ry1 = (float(value) / dbu for value in rect.groups())
            boxes.append(db.DBox(cx + rx0, cy + ry0, cx + rx1, cy + ry1))
        elif len(coordinates) >= 2:
            half = WIDTH.get(metal, 0.14) / 2
            for (ax, ay), (bx, by) in zip(coordinates, coordinates[1:]):
                boxes.append(db.DBox(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
        elif len(coordinates) == 1 and tail:
            pad = PAD.get(metal, 0.17)
            cx, cy = coordinates[0]
            boxes.append(db.DBox(cx - pad, cy - pad, cx + pad, cy + pad))
        for box in boxes:
            if shape(kind, metal, box):
                drawn = True
            if kind == 1 and metal in RULE_SPACING:
                shape(2, metal, box.enlarged(RULE_SPACING[metal], RULE_SPACING[metal]))
    if drawn:
        counts["named" if kind == 3 else "clock" if kind == 1 else "other"] += 1
missing = [name for name in args.net if name not in named_seen]
if missing:
    sys.exit(f"spacing_picture: no net {' '.join(missing)} in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, True)
view.clear_layers()
style = {
    2: (0xffe0a0, 0xffc060, 0),     # band of the rule's spacing, drawn first
    4: (0xc8c8c8, 0xa0a0a0, 0),     # other wires
    1: (0xd08000, 0x804000, 0),     # ruled clock wires
    3: (0x2040e0, 0x000080, 0),     # named nets
}
for kind in (2, 4, 1, 3):
    for metal in ("met1", "met2", "met3"):
        if (kind, metal) not in layer_index:
            continue
        fill, frame, dither = style[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{kind}/{metal[3:]}@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.transparent = kind == 2
        props.visible = True
        view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(args.out, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
print(f"spacing_picture: {counts['clock']} ruled clock nets, {counts['named']} named and {counts['other']} other nets"
      f" with wires in ({x0} {y0}) ({x1} {y1}), {args.out}")
