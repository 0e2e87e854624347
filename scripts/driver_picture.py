#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
area = parser.add_mutually_exclusive_group(required=True)
area.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
area.add_argument("--west-wing", action="store_true",
                  help="the SRAMs west of the die's centre line, their channels and the strip above them")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("driver_picture: no MACRO SIZE in the LEF files")

# DEF
text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if units is None:
    sys.exit("driver_picture: no UNITS in the DEF")
dbu = float(units.group(1))
rows = [(name, float(x) / dbu, float(y) / dbu, int(nx), float(step) / dbu)
        for name, x, y, nx, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if section is None or not rows:
    sys.exit("driver_picture: no COMPONENTS or ROW in the DEF")
components = re.findall(r"^\s*- (\S+) (\S+)(?:.*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                        section.group(1), re.M)

# AREA
# The west wing reaches from the die's west edge to 70 um east of its SRAMs and from 65 um
# below them to the die's north edge, so that the channels and driver strips show.
if args.west_wing:
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if die is None:
        sys.exit("driver_picture: no DIEAREA in the DEF")
    die_x0, die_y0, die_x1, die_y1 = (float(value) / dbu for value in die.groups())
    middle = (die_x0 + die_x1) / 2.0
    west = []
    for name, master, x, y, orient in components:
        if master.startswith("sky130_sram_") and master in sizes:
            left, bottom = float(x) / dbu, float(y) / dbu
            if left + sizes[master][0] <= middle:
                west.append((left, bottom, left + sizes[master][0]))
    if not west:
        sys.exit("driver_picture: no SRAM west of the die's centre line")
    x0, y0, x1, y1 = die_x0, min(sram[1] for sram in west) - 65.0, max(sram[2] for sram in west) + 70.0, die_y1
else:
    x0, y0, x1, y1 = args.area

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = {"sram": 1, "strip": 2, "logic": 3, "spare": 4, "driver": 5}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}


def add(kind, left, bottom, width, height):
    if left + width < x0 or left > x1 or bottom + height < y0 or bottom > y1:
        return
    top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))


for name, x, y, count, step in rows:
    if name.startswith("SRAM_DRIVER_ROW_"):
        add("strip", x, y, count * step, 2.72)
counted = dict.fromkeys(kinds, 0)
for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if "__fill_" in master or "__decap_" in master or "__tapvpwrvgnd_" in master:
        continue
    if master.startswith("sky130_sram_"):
        kind = "sram"
    elif name.startswith("sram_driver_"):
        kind = "driver"
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        kind = "logic"
    add(kind, float(x) / dbu, float(y) / dbu, width, height)
    counted[kind] += 1
if counted["driver"] == 0:
    sys.exit("driver_picture: no SRAM driver in the DEF")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, True)
colours = {"sram": 0xb0b0b0, "strip": 0xffe080, "logic": 0x9090d0, "spare": 0x20a020, "driver": 0xe00000}
view.clear_layers()
for kind in ("sram", "strip", "logic", "spare", "driver"):
    props = lay.LayerPropertiesNode()
    props.source = f"{kinds[kind]}/0@{index + 1}"
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 0
    props.visible = True
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = int(args.width * (y1 - y0) / (x1 - x0))
view.save_image(args.out, args.width, height)
print("driver_picture: " + ", ".join(f"{counted[kind]} {kind}" for kind in kinds) + f" placed in the layout, {args.out}")
