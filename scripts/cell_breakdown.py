#!/usr/bin/env python3
"""Cells added and removed at each stage of the layout, by group and cause."""
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)_")


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def def_cells(path):
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if not inside:
        sys.exit(f"cell_breakdown: no COMPONENTS section in {path}")
    return cells


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_causes(path):
    causes = []
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"cell_breakdown: unparsed line in {path}: {line.rstrip()}")
            causes.append((re.compile(fields[0]), fields[1], fields[2]))
    return causes


def group_of(name, master, causes, synthesized):
    leaf = name.split(".")[-1] if not name.startswith("spare_") else name
    if "sky130_sram" in master:
        return "macros"
    if "__tapvpwrvgnd_" in master:
        return "taps"
    if PHYSICAL.search(master):
        return "fill and decap"
    if synthesized:
        return "synthesized"
    if master.endswith("__conb_1") and not name.startswith("spare_"):
        return "ties"
    for pattern, group, _ in causes:
        if pattern.search(leaf):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--causes", required=True, help="table of name patterns, groups and causes")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage's DEF, in flow order")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the area of each group")
    args = parser.parse_args()
    areas = lef_areas(args.lef)

    causes = read_causes(args.causes)
    previous = netlist_cells(args.synth)
    synthesized = set(previous)
    print(f"synthesis: {len(previous)} cells")
    groups = [group for _, group, _ in causes]
    order = list(dict.fromkeys(["synthesized", "ties"] + groups + ["other", "taps", "fill and decap", "macros"]))
    unknown = collections.Counter()
    for stage in args.stage:
        name, path = stage.split("=", 1)
        cells = def_cells(path)
        added = collections.Counter()
        removed = collections.Counter()
        total = collections.Counter()
        area = collections.Counter()
        for cell, master in cells.items():
            group = group_of(cell, master, causes, cell in synthesized)
            total[group] += 1
            if areas:
                if master not in areas:
                    sys.exit(f"cell_breakdown: no LEF size for {master}")
                area[group] += areas[master]
            if cell not in previous:
                added[group] += 1
                if group == "other":
                    unknown[re.sub(r"\d+$", "N", cell.split(".")[-1])] += 1
        for cell, master in previous.items():
            if cell not in cells:
                group = group_of(cell, master, causes, cell in synthesized)
                removed[group] += 1
        logic = sum(count for group, count in total.items() if group not in ("taps", "fill and decap", "macros"))
        print(f"\n{name}: {logic} cells without taps, fill and macros")
        print(f"  {'group':<16}{'added':>8}{'removed':>9}{'total':>8}{'area um2':>12}")
        for group in order:
            if total[group] or added[group] or removed[group]:
                shown = f"{area[group]:>12.0f}" if areas else f"{'':>12}"
                print(f"  {group:<16}{added[group]:>8}{removed[group]:>9}{total[group]:>8}{shown}")
        previous = cells
    if unknown:
        print("\nunmatched names: " + ", ".join(f"{key} {count}" for key, count in unknown.most_common(10)))
        sys.exit(1)


if __name__ == "__main__":
    main()
