import argparse
import sys
import time

import klayout.db as db

# Layer numbers of sky130 that belong to the wiring: li1 and met1 to met5 with the contacts and
# vias above licon1 (datatype 44 of the same numbers), and the two MiM capacitor layers. Every
# other layer is front end, or a marker drawn with it, and must be equal.
BACK_END = {67, 68, 69, 70, 71, 72, 89, 97}

NAMES = {
    (64, 18): "dnwell", (64, 20): "nwell", (64, 44): "pwell", (65, 20): "diff", (65, 44): "tap",
    (66, 20): "poly", (66, 44): "licon1", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
    (75, 20): "hvi", (78, 44): "hvtp", (125, 44): "lvtn", (125, 20): "hvntm", (18, 20): "hvtr",
    (80, 20): "tunm", (86, 20): "rpm", (79, 20): "urpm", (81, 4): "areaid.sc", (235, 4): "prBoundary",
    (64, 5): "nwell.label", (64, 16): "nwell.pin", (122, 16): "pwell.pin", (65, 5): "diff.label",
    (66, 5): "poly.label", (83, 44): "text",
}

# These carry the transistors, so an empty one means a broken stream, not an equal one.
REQUIRED = [(64, 20), (65, 20), (65, 44), (66, 20), (66, 44), (93, 44), (94, 20)]


def front_end_layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())
            if info.layer not in BACK_END}


def flat_count(layout, top, layer):
    """Shapes of a layer under the top cell, each counted once for every placement of its cell."""
    if layer is None:
        return 0
    placements = {top.cell_index(): 1}
    total = 0
    for index in layout.each_cell_top_down():
        if index not in placements:
            continue
        cell = layout.cell(index)
        total += placements[index] * cell.shapes(layer).size()
        for instance in cell.each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[index] * size
    return total


def main():
    parser = argparse.ArgumentParser(description="XOR of the front-end layers of two GDS files.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--respin", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    parser.add_argument("--markers", help="write the differences to this GDS")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.respin):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            print(f"MISS no cell {args.top} in {path}")
            return 1
        layouts.append((layout, top))
    (base, base_top), (respin, respin_top) = layouts
    if base.dbu != respin.dbu:
        print(f"MISS database units differ: {base.dbu} and {respin.dbu}")
        return 1

    base_layers = front_end_layers(base)
    respin_layers = front_end_layers(respin)
    markers = db.Layout() if args.markers else None
    if markers:
        markers.dbu = base.dbu
        marker_top = markers.create_cell(args.top)

    misses = []
    print(f"{'layer':<18}{'base shapes':>14}{'respin shapes':>15}{'xor polygons':>14}{'xor um2':>12}")
    for key in sorted(set(base_layers) | set(respin_layers)):
        started = time.time()
        processor = db.TilingProcessor()
        processor.dbu = base.dbu
        processor.tile_size(args.tile, args.tile)
        processor.threads = args.threads
        for name, layout, top, layers in (("a", base, base_top, base_layers), ("b", respin, respin_top, respin_layers)):
            if key in layers:
                processor.input(name, layout, top.cell_index(), layers[key])
            else:
                processor.input(name, db.Region())
        difference = db.Region()
        processor.output("x", difference)
        processor.queue("_output(x, a ^ b)")
        processor.execute(f"xor {key[0]}/{key[1]}")

        counts = [flat_count(layout, top, layers.get(key))
                  for layout, top, layers in ((base, base_top, base_layers), (respin, respin_top, respin_layers))]
        difference.merge()
        area = difference.area() * base.dbu * base.dbu
        name = NAMES.get(key, "")
        label = f"{key[0]}/{key[1]} {name}".strip()
        print(f"{label:<18}{counts[0]:>14}{counts[1]:>15}{difference.count():>14}{area:>12.3f}"
              f"   ({time.time() - started:.0f} s)")
        if counts[0] != counts[1]:
            misses.append(f"layer {label} holds {counts[0]} shapes in the base and {counts[1]} in the respin")
        if not difference.is_empty():
            box = difference.bbox()
            misses.append(f"layer {label} differs in {difference.count()} polygons, {area:.3f} um2, within "
                          f"({box.left * base.dbu:.2f} {box.bottom * base.dbu:.2f}) "
                          f"({box.right * base.dbu:.2f} {box.top * base.dbu:.2f})")
            if markers:
                marker_top.shapes(markers.layer(*key)).insert(difference)

    for key in REQUIRED:
        if key not in base_layers or base_top.begin_shapes_rec(base_layers[key]).at_end():
            misses.append(f"layer {key[0]}/{key[1]} {NAMES[key]} holds no shape in the base")
    if markers:
        markers.write(args.markers)

    print(f"FIGURE gds_xor_layers {len(set(base_layers) | set(respin_layers))}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"gds_xor: FAIL, {len(misses)} misses")
        return 1
    print("gds_xor: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
