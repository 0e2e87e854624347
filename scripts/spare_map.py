import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_gate_count import read_netlist  # noqa: E402

KINDS = ["nand2", "nor2", "inv", "mux2", "flop"]
INPUTS = {"nand2": ["A", "B"], "nor2": ["A", "B"], "inv": ["A"], "mux2": ["A0", "A1", "S"], "flop": ["D"]}
OUTPUTS = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "flop": "Q"}
COLOURS = [0xFFFF3030, 0xFF30A0FF, 0xFFFFD000, 0xFF40FF40]
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_spares(def_path):
    """Die area in um and the spare cells of a DEF, {instance: (master, x, y)} at the lower left corner."""
    spares = {}
    units = None
    die = None
    inside = False
    with open(def_path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA") and units is not None:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{def_path}: the die is not a rectangle: {line.strip()}")
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "spare_" in line:
                match = COMPONENT.match(line)
                if match is None or units is None:
                    raise ValueError(f"{def_path}: unread component line: {line.strip()}")
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if SPARE.match(name):
                    spares[name] = (master, x / units, y / units)
    if die is None:
        raise ValueError(f"{def_path}: no die area")
    return die, spares


def label(state):
    """change1 reads as change 1."""
    return re.sub(r"^([a-z]+)(\d+)$", r"\1 \2", state)


def spare_state(kind, group, pins, changes):
    """free, a change's name, or a text that tells why the cell is neither."""
    tie = f"spare_{group}_low"
    inputs = [pins.get(pin) for pin in INPUTS[kind]]
    output = pins.get(OUTPUTS[kind])
    if all(net == tie for net in inputs) and (kind == "flop" or output is None):
        return "free"
    owners = sorted({change for change in changes for net in inputs + [output]
                     if net is not None and net.startswith(change + "_")})
    if len(owners) == 1:
        return owners[0]
    return "used by " + (" and ".join(owners) if owners else "no named change")


def main():
    parser = argparse.ArgumentParser(description="Table and picture of the spare groups of a layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the patched layout")
    parser.add_argument("--netlist", required=True, help="netlist of the patched layout")
    parser.add_argument("--map", required=True, help="spare map of the ECO stage")
    parser.add_argument("--change", action="append", required=True)
    parser.add_argument("--run", required=True, help="the run named in the table's heading")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--image", help="layout picture of the whole die to mark")
    parser.add_argument("--picture", help="marked picture to write")
    args = parser.parse_args()

    misses = []
    die, spares = read_spares(args.def_file)
    cells = read_netlist(args.netlist)
    groups = {}
    for instance, (master, x, y) in spares.items():
        group, kind = SPARE.match(instance).groups()
        groups.setdefault(group, {})[kind] = (instance, master, x, y)
    if not groups:
        print(f"MISS no spare cells in {args.def_file}")
        return 1

    # STATES
    states = {}
    for group, members in sorted(groups.items()):
        for kind in KINDS:
            if kind not in members:
                misses.append(f"spare group {group} has no {kind}")
                continue
            instance = members[kind][0]
            if instance not in cells:
                misses.append(f"spare {instance} is in the DEF but not in the netlist")
                continue
            state = spare_state(kind, group, cells[instance][1], args.change)
            states[instance] = state
            if state.startswith("used by"):
                misses.append(f"spare {instance} is {state}")

    # The ECO stage's own map must name exactly the spares that the netlist shows in use.
    mapped = {}
    with open(args.map) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 4:
                misses.append(f"unread line in the spare map: {line.strip()}")
                continue
            mapped[fields[3].replace("\\", "")] = fields[0]
    for instance, change in sorted(mapped.items()):
        if states.get(instance) != change:
            misses.append(f"the spare map gives {instance} to {change}, the netlist shows it {states.get(instance, 'missing')}")
    for instance, state in sorted(states.items()):
        if state in args.change and instance not in mapped:
            misses.append(f"spare {instance} is used by {state} but missing from the spare map")

    # TABLE
    used = {change: sum(1 for state in states.values() if state == change) for change in args.change}
    free = sum(1 for state in states.values() if state == "free")
    heading = "Spare groups"
    summary = (f"The table was generated from {args.run}. It lists every spare group at the lower left "
               f"corner of its NAND2 cell, in um, with the state of each of its cells. Of {len(states)} spare "
               f"cells, {free} are free and "
               + " and ".join(f"{count} are used by {label(change)}" for change, count in used.items()) + ".")
    lines = [
        ".. Generated by scripts/spare_map.py (make respin-spare-map). Do not edit.",
        "",
        heading,
        "-" * len(heading),
        "",
        *textwrap.wrap(summary, 78),
        "",
    ]
    if args.picture:
        caption = ("The picture shows the die with each spare group as a grey dot and each used spare as a "
                   "square, " + " and ".join(f"{label(change)} {name}" for change, name
                                             in zip(args.change, ["red", "blue", "yellow", "green"])) + ".")
        lines += [f".. image:: {os.path.basename(args.picture)}", "", *textwrap.wrap(caption, 78), ""]
    columns = ["group", "x", "y"] + KINDS
    rows = []
    for group, members in sorted(groups.items()):
        _, _, x, y = members.get("nand2", next(iter(members.values())))
        row = [group, f"{x:.2f}", f"{y:.2f}"]
        for kind in KINDS:
            instance = members.get(kind, (None,))[0]
            row.append(label(states.get(instance, "missing")))
        rows.append(row)
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    lines += [rule, " ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(args.table, "w") as file:
        file.write("\n".join(lines))
    print(f"spare map: {len(groups)} groups, {free} free cells, "
          + ", ".join(f"{change} {count}" for change, count in used.items()) + f", table in {args.table}")

    # PICTURE
    # Each group is a grey dot, and each used spare a square in the colour of its change.
    if args.image:
        import klayout.lay as lay

        if not args.picture:
            print("MISS --image needs --picture")
            return 1
        picture = lay.PixelBuffer.read_png(args.image)
        x0, y0, x1, y1 = die
        scale = picture.width() / (x1 - x0)
        if abs(picture.height() - (y1 - y0) * scale) > 2:
            misses.append(f"the picture is {picture.width()} x {picture.height()} pixels, which does not fit the die")
        marked = 0
        free_groups = [members["nand2"] for members in groups.values() if "nand2" in members]
        for instance, master, x, y in free_groups:
            column = int((x - x0) * scale)
            row = int((y1 - y) * scale)
            for dx in range(-1, 2):
                for dy in range(-1, 2):
                    if 0 <= column + dx < picture.width() and 0 <= row + dy < picture.height():
                        picture.set_pixel(column + dx, row + dy, 0xFF808080)
        for instance, state in sorted(states.items()):
            if state not in args.change:
                continue
            master, x, y = spares[instance]
            column = int((x - x0) * scale)
            row = int((y1 - y) * scale)
            colour = COLOURS[args.change.index(state) % len(COLOURS)]
            for dx in range(-4, 5):
                for dy in range(-4, 5):
                    if 0 <= column + dx < picture.width() and 0 <= row + dy < picture.height():
                        edge = max(abs(dx), abs(dy)) == 4
                        picture.set_pixel(column + dx, row + dy, 0xFF000000 if edge else colour)
            marked += 1
        picture.write_png(args.picture)
        print(f"spare map: {marked} used spares marked in {args.picture}")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"spare_map: FAIL, {len(misses)} misses")
        return 1
    print("spare_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
