import argparse
import os
import sys

import klayout.db as db

METAL_LAYERS = range(67, 73)  # li1 to met5
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, where a missing file loses
    # vias or macros with no more than a warning, so every file is named in full.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # Every macro is taken from the layouts, also those whose LEF names no FOREIGN cell (the
    # SRAM), which would otherwise be streamed as their pins alone.
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    # Placement blockages and regions have no mask layer.
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every instantiated cell must come from a layout, never an empty abstract.
    missing = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty()
    )
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, first {missing[:5]}")

    # The block's pins are streamed on the pin datatype alone. A copy on the drawing datatype
    # makes them metal, so that wires from above meet them and the deck counts them.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS and info.datatype == PIN_DATATYPE:
            target = layout.layer(info.layer, DRAWING_DATATYPE)
            shapes = top.shapes(index)
            top.shapes(target).insert(shapes)
            copied += shapes.size()

    layout.write(args.out)
    print(f"gds: {args.out}, top {args.top}, {sum(1 for _ in top.each_child_cell())} cells, "
          f"{copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
