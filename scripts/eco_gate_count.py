#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\[[0-9]+:[0-9]+\]|[().,;{}])|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, punctuation, other = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None:
            yield name
        elif constant is not None:
            yield constant
        elif punctuation is not None:
            yield punctuation
        else:
            raise ValueError(f"unread character {other!r} at offset {match.start()}")


def read_netlist(path):
    """Cells of a flat netlist: {instance: (cell, {pin: net})}."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", file.read()), flags=re.S)
    body = text.split("endmodule")
    if len(body) != 2:
        raise ValueError(f"{path}: one flat module expected, found {len(body) - 1}")
    stream = tokens(body[0])
    cells = {}
    declarations = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    statement = []
    for token in stream:
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head in declarations:
            if head == "assign":
                raise ValueError(f"{path}: assign statements are not read: {' '.join(statement)}")
            statement = []
            continue
        if len(statement) < 4 or statement[2] != "(":
            raise ValueError(f"{path}: unread statement {' '.join(statement[:8])}")
        cell, instance = statement[0], statement[1]
        pins = {}
        index = 3
        while statement[index] == ".":
            pin = statement[index + 1]
            if statement[index + 2] != "(":
                raise ValueError(f"{path}: unread connection of {instance} pin {pin}")
            if statement[index + 3] == ")":
                pins[pin] = None
                index += 4
            elif statement[index + 3] == "{":
                # a bus pin: its bits from the highest down
                end = statement.index("}", index + 4)
                bits = [net for net in statement[index + 4:end] if net != ","]
                for bit, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = net
                if statement[end + 1] != ")":
                    raise ValueError(f"{path}: unread connection of {instance} pin {pin}")
                index = end + 2
            else:
                pins[pin] = statement[index + 3]
                if statement[index + 4] != ")":
                    raise ValueError(f"{path}: unread connection of {instance} pin {pin}")
                index += 5
            if statement[index] == ",":
                index += 1
        if statement[index:] != [")", ";"]:
            raise ValueError(f"{path}: unread end of instance {instance}")
        if instance in cells:
            raise ValueError(f"{path}: instance {instance} appears twice")
        cells[instance] = (cell, pins)
        statement = []
    if statement:
        raise ValueError(f"{path}: statement without end")
    return cells


def changed_cells(base, respin):
    """Cells added, removed, resized or rewired: {instance: (what, {pin: (old net, new net)})}."""
    changes = {}
    for instance in sorted(set(base) | set(respin)):
        if instance not in respin:
            changes[instance] = ("removed", {})
        elif instance not in base:
            changes[instance] = ("added", {})
        elif base[instance][0] != respin[instance][0]:
            changes[instance] = (f"resized from {base[instance][0]} to {respin[instance][0]}", {})
        else:
            old_pins, new_pins = base[instance][1], respin[instance][1]
            pins = {pin: (old_pins.get(pin), new_pins.get(pin))
                    for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin)}
            if pins:
                changes[instance] = ("rewired", pins)
    return changes


def main():
    parser = argparse.ArgumentParser(description="Gate count of each change of a metal-only ECO.")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--respin", required=True, help="netlist of the patched layout")
    parser.add_argument("--change", action="append", required=True,
                        help="a change, whose new nets the ECO names CHANGE_*")
    parser.add_argument("--limit", type=int, required=True, help="most gates a change may take")
    parser.add_argument("--map", help="spare map of the ECO stage: change, gate, kind, instance")
    args = parser.parse_args()

    misses = []
    base = read_netlist(args.base)
    respin = read_netlist(args.respin)
    if not base or not respin:
        print("MISS a netlist holds no cells")
        return 1
    print(f"cells: base {len(base)}, respin {len(respin)}")

    # A cell belongs to each change whose new nets it now joins.
    counts = {change: [] for change in args.change}
    for instance, (what, pins) in changed_cells(base, respin).items():
        if what != "rewired":
            misses.append(f"cell {instance} is {what}")
            continue
        owners = sorted({change for change in args.change
                         for old, new in pins.values() if new is not None and new.startswith(change + "_")})
        if not owners:
            detail = ", ".join(f"{pin} {old} -> {new}" for pin, (old, new) in sorted(pins.items()))
            misses.append(f"cell {instance} is rewired by no named change ({detail})")
        for change in owners:
            counts[change].append(instance)

    if args.map:
        with open(args.map) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) < 4:
                    misses.append(f"unread line in the spare map: {line.strip()}")
                    continue
                change, gate, kind, instance = fields[:4]
                if change not in counts:
                    misses.append(f"the spare map uses {instance} for {change}, which is not counted here")
                elif instance.replace("\\", "") not in counts[change]:
                    misses.append(f"{change} gate {gate} maps onto {instance}, whose connections did not change")

    for change, cells in counts.items():
        print(f"FIGURE {change}_gates {len(cells)}")
        for instance in cells:
            print(f"  {change} {instance} {respin[instance][0]}")
        if not cells:
            misses.append(f"{change} changed no cell")
        elif len(cells) > args.limit:
            misses.append(f"{change} takes {len(cells)} gates, above the limit of {args.limit}")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"eco_gate_count: FAIL, {len(misses)} misses")
        return 1
    print("eco_gate_count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
