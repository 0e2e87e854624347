#!/usr/bin/env python3
"""Checks the hand-off views of a final database against the layout and against each other."""

import argparse
import math
import re
import sys

METAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]


class Misses:
    def __init__(self, name):
        self.name = name
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"MISS {text}")

    def finish(self, summary):
        if self.items:
            print(f"check_views {self.name}: FAIL, {len(self.items)} misses")
            sys.exit(1)
        print(f"check_views {self.name}: PASS, {summary}")


def fail(text):
    print(f"MISS {text}")
    sys.exit(1)


# DEF
def def_statements(path, section):
    """Yields the statements of one DEF section, each as a list of tokens."""
    inside = False
    tokens = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word == "-" and not tokens:
                    continue
                tokens.append(word)
                if word == ";":
                    yield tokens[:-1]
                    tokens = []
    if not inside:
        fail(f"{path} has no {section} section")
    fail(f"{path}: {section} section has no end")


def def_header(path):
    units = None
    die = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"{path}: DIEAREA is not a rectangle")
                die = tuple(numbers)
            elif words[:1] in (["PINS"], ["COMPONENTS"]):
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA before the pins")
    return units, die


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        fail(f"unknown pin orientation {orient}")
    moved = [turns[orient](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def def_pins(path):
    """{pin: {direction, use, net, shapes: sorted [(layer, rect)]}} in database units."""
    pins = {}
    for tokens in def_statements(path, "PINS"):
        name = tokens[0]
        pin = {"direction": None, "use": "SIGNAL", "net": None, "shapes": []}
        ports = [[]]
        index = 1
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key == "NET":
                    pin["net"] = tokens[index + 2]
                elif key == "DIRECTION":
                    pin["direction"] = tokens[index + 2]
                elif key == "USE":
                    pin["use"] = tokens[index + 2]
                elif key == "PORT":
                    ports.append([])
                elif key == "LAYER":
                    numbers = re.findall(r"-?\d+", " ".join(tokens[index + 3:index + 13]))
                    ports[-1].append(("layer", tokens[index + 2], tuple(int(n) for n in numbers[:4])))
                elif key in ("FIXED", "PLACED", "COVER"):
                    ports[-1].append(("place", (int(tokens[index + 3]), int(tokens[index + 4])), tokens[index + 6]))
            index += 1
        for port in ports:
            layers = [item for item in port if item[0] == "layer"]
            places = [item for item in port if item[0] == "place"]
            if layers and len(places) != 1:
                fail(f"{path}: pin {name} has a shape without one placement")
            for _, layer, rect in layers:
                pin["shapes"].append((layer, transform(rect, places[0][1], places[0][2])))
        pin["shapes"].sort()
        pins[name] = pin
    return pins


def def_port_loads(path):
    """{pin: number of instance pins on its net}, for the nets that reach a block pin."""
    loads = {}
    for tokens in def_statements(path, "NETS"):
        text = " ".join(tokens)
        if "( PIN " not in text:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
        instance_pins = [c for c in connections if c[0] not in ("PIN", "*")]
        for kind, name in connections:
            if kind == "PIN":
                loads[name] = len(instance_pins)
    return loads


# LEF
def lef_macro(path, name):
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    macro = {"size": None, "pins": {}, "obs": {}, "foreign": None}
    inside = False
    section = None
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[:2] == ["MACRO", name]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", name]:
            break
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "FOREIGN":
            macro["foreign"] = words[1:-1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "gate_area": False, "diff_area": False}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pin["use"] = words[1]
        elif section == "pin" and words[0] == "ANTENNAGATEAREA":
            pin["gate_area"] = True
        elif section == "pin" and words[0] == "ANTENNADIFFAREA":
            pin["diff_area"] = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:5]]
            if section == "pin":
                pin["shapes"].append((layer, tuple(numbers)))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(tuple(numbers))
        elif words[0] in ("POLYGON", "PATH") and section in ("pin", "obs"):
            fail(f"{path}: {words[0]} shapes are not read by this check")
    if not inside:
        fail(f"{path} has no macro {name}")
    return macro


def check_lef(args):
    misses = Misses("lef")
    units, die = def_header(args.def_file)
    pins = def_pins(args.def_file)
    loads = def_port_loads(args.def_file)
    macro = lef_macro(args.lef, args.top)

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if macro["size"] is None or not (math.isclose(macro["size"][0], width) and math.isclose(macro["size"][1], height)):
        misses.add(f"LEF size {macro['size']} differs from the die, {width} by {height} um")

    for name in sorted(set(pins) - set(macro["pins"])):
        misses.add(f"DEF port {name} has no LEF pin")
    for name in sorted(set(macro["pins"]) - set(pins)):
        misses.add(f"LEF pin {name} is no DEF port")
    for name in sorted(set(pins) & set(macro["pins"])):
        port = pins[name]
        pin = macro["pins"][name]
        if port["direction"] != pin["direction"]:
            misses.add(f"pin {name}: direction {pin['direction']} in the LEF, {port['direction']} in the DEF")
        if port["use"] != pin["use"]:
            misses.add(f"pin {name}: use {pin['use']} in the LEF, {port['use']} in the DEF")
        lef_shapes = sorted((layer, tuple(round(value * units) for value in rect)) for layer, rect in pin["shapes"])
        def_shapes = sorted(
            (layer, (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1]))
            for layer, rect in port["shapes"]
        )
        if lef_shapes != def_shapes:
            extra = sorted(set(lef_shapes) - set(def_shapes))[:2]
            missing = sorted(set(def_shapes) - set(lef_shapes))[:2]
            misses.add(f"pin {name}: shapes differ, LEF only {extra}, DEF only {missing} (database units)")
        if port["use"] == "SIGNAL" and port["direction"] == "INPUT" and loads.get(name, 0) > 0 and not pin["gate_area"]:
            misses.add(f"input {name} drives {loads[name]} pins but has no ANTENNAGATEAREA")
        if port["use"] == "SIGNAL" and port["direction"] == "OUTPUT" and not pin["diff_area"]:
            misses.add(f"output {name} has no ANTENNADIFFAREA")

    # Signal pins on the south edge
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        for layer, rect in pin["shapes"]:
            if layer != args.signal_layer or not math.isclose(rect[1], 0.0, abs_tol=1e-6):
                misses.add(f"signal pin {name} has a shape on {layer} at {rect}, "
                           f"not on {args.signal_layer} at the south edge")

    whole = (0.0, 0.0, width, height)
    for layer in METAL_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not any(all(math.isclose(a, b) for a, b in zip(rect, whole)) for rect in rects):
            misses.add(f"{layer} is not blocked over the whole die ({len(rects)} obstruction rectangles)")

    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    misses.finish(f"{len(macro['pins'])} pins with {shapes} shapes equal the DEF's ports, signal pins on "
                  f"{args.signal_layer} at the south edge, {', '.join(METAL_LAYERS)} blocked")


# GDS
GDS_METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_DRAWING = 20
GDS_PIN = 16


def check_gds(args):
    import klayout.db as db

    misses = Misses("gds")
    units, die = def_header(args.def_file)
    pins = def_pins(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds}: top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    scale = layout.dbu * units
    if not math.isclose(scale, 1.0):
        fail(f"{args.gds}: database unit {layout.dbu} um does not match the DEF's {units} a micron")

    bounds = top.bbox()
    die_box = db.Box(die[0], die[1], die[2], die[3])
    if not die_box.contains(bounds.p1) or not die_box.contains(bounds.p2):
        misses.add(f"layout {bounds} reaches outside the die {die_box}")

    # The same cells as the DEF, master by master, so that a GDS of another layout shows. The
    # reader places each via of the routing as a cell of its own, named VIA_ and the via.
    components = {}
    for tokens in def_statements(args.def_file, "COMPONENTS"):
        components[tokens[1]] = components.get(tokens[1], 0) + 1
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") and name not in components:
            continue
        placed[name] = placed.get(name, 0) + instance.size()
    for name in sorted(set(components) | set(placed)):
        if components.get(name, 0) != placed.get(name, 0):
            misses.add(f"{name}: {placed.get(name, 0)} instances in the GDS, {components.get(name, 0)} in the DEF")

    # Every pin shape of the DEF is metal in the GDS, on the drawing datatype, so that wires
    # of the top meet it, and on the pin datatype.
    shapes = 0
    for name, pin in sorted(pins.items()):
        for layer, rect in pin["shapes"]:
            if layer not in GDS_METALS:
                misses.add(f"pin {name}: layer {layer} has no GDS number here")
                continue
            box = db.Box(*rect)
            for datatype in (GDS_DRAWING, GDS_PIN):
                index = layout.find_layer(GDS_METALS[layer], datatype)
                if index is None:
                    misses.add(f"pin {name}: no layer {GDS_METALS[layer]}/{datatype} in the GDS")
                    continue
                found = db.Region(top.begin_shapes_rec_touching(index, box))
                if not (db.Region(box) - found).is_empty():
                    misses.add(f"pin {name}: {layer} {GDS_METALS[layer]}/{datatype} does not cover {box}")
            shapes += 1
    misses.finish(f"top {args.top} inside the die with the DEF's {sum(components.values())} instances, {shapes} pin "
                  f"shapes of {len(pins)} ports on datatypes {GDS_DRAWING} and {GDS_PIN}")


# VERILOG NETLIST
def verilog_statements(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for match in re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]", text):
        token = match.group(0)
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        fail(f"{path}: text after the last statement")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def expression_bits(tokens, buses):
    """Net bit names of a connection: a name, a bit or part select, or a concatenation."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.fullmatch(r"\d+'.*", token):
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            index += 1
            continue
        name = bare(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inner = tokens[index + 2:close]
            if ":" in inner:
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{name}[{inner[0]}]")
            index = close + 1
            continue
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def netlist(path, top):
    """Ports {bit: direction}, and nets {bit: set of instance pins 'inst/pin[bit]'}."""
    ports = {}
    buses = {}
    nets = {}
    inside = False
    for statement in verilog_statements(path):
        if not statement:
            continue
        if statement[0] == "endmodule":
            inside = False
            statement = statement[1:]
            if not statement:
                continue
        if statement[0] == "module":
            inside = bare(statement[1]) == top
            continue
        if not inside:
            continue
        if statement[0] in ("input", "output", "inout", "wire"):
            words = statement[1:]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = bare(word)
                if width:
                    buses[name] = width
                    high, low = width
                    step = -1 if high >= low else 1
                    names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    names = [name]
                for bit in names:
                    nets.setdefault(bit, set())
                    if statement[0] != "wire":
                        ports[bit] = statement[0]
            continue
        if statement[0] == "assign":
            fail(f"{path}: assign statements are not read by this check")
        # An instance: CELL NAME ( .PIN(expr), ... )
        instance = bare(statement[1])
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = bare(statement[index + 1])
                depth = 0
                start = index + 3
                end = start
                while end < len(statement):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = expression_bits(statement[start:end], buses)
                for offset, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    nets.setdefault(bit, set()).add(f"{instance}/{pin_name}")
                index = end + 1
            else:
                index += 1
    if not ports:
        fail(f"{path}: no module {top} with ports")
    return ports, nets


# SPEF
def spef_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_nets(path):
    """{net: set of connections 'inst/pin' or port name}."""
    names = {}
    nets = {}
    divider = "/"
    delimiter = ":"
    section = None
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DIVIDER":
                divider = words[1]
            elif key == "*DELIMITER":
                delimiter = words[1]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                current = spef_unescape(names.get(words[1], words[1]))
                if current in nets:
                    fail(f"{path}: net {current} twice")
                nets[current] = set()
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES", "*INDUC"):
                section = None
            elif key == "*END":
                current = None
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif section == "conn" and key in ("*P", "*I"):
                node = words[1]
                if node.startswith("*"):
                    head, _, pin = node.partition(delimiter)
                    node = names.get(head, head) + (delimiter + pin if pin else "")
                node = spef_unescape(node)
                if key == "*I":
                    instance, _, pin = node.rpartition(delimiter)
                    node = f"{instance}/{pin}"
                nets[current].add(node)
    if not nets:
        fail(f"{path} has no D_NET")
    if divider != "/":
        fail(f"{path}: divider {divider} is not read by this check")
    return nets


def check_spef(args):
    misses = Misses("spef")
    ports, nets = netlist(args.netlist, args.top)
    annotated = spef_nets(args.spef)
    connections = {net: pins | ({net} if net in ports else set()) for net, pins in nets.items()}
    # A net with one connection drives nothing or is driven by nothing, so it carries no wire.
    wired = {net for net, ends in connections.items() if len(ends) > 1}
    single = sorted(net for net, ends in connections.items() if len(ends) == 1)
    for net in sorted(wired - set(annotated)):
        misses.add(f"net {net} with {len(connections[net])} connections has no parasitics")
    for net in sorted(set(annotated) - set(nets)):
        misses.add(f"SPEF net {net} is not in the netlist")
    for net in sorted(set(annotated) & set(nets)):
        if annotated[net] != connections[net]:
            extra = sorted(annotated[net] - connections[net])[:3]
            missing = sorted(connections[net] - annotated[net])[:3]
            misses.add(f"net {net}: connections differ, SPEF only {extra}, netlist only {missing}")
    misses.finish(f"{len(wired)} nets annotated with the netlist's connections; {len(single)} nets with one "
                  f"connection need none (first {', '.join(single[:3])})")


# LIBERTY
def liberty_cell(path, name):
    """{pin: {direction, arcs: [(related pin, timing type)]}} and the cell's supply pins."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        fail(f"{path} has no cell {name}")
    pins = {}
    supplies = []
    stack = []
    depth = 1
    position = match.end()
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    current_pin = None
    current_timing = None
    while depth > 0:
        found = pattern.search(text, position)
        if not found:
            fail(f"{path}: cell {name} does not close")
        position = found.end()
        if found.group(0) == "}":
            depth -= 1
            closed = stack.pop() if stack else None
            if closed == "timing" and current_pin is not None:
                arc = (current_timing.get("related_pin"), current_timing.get("timing_type", "combinational"))
                pins[current_pin]["arcs"].append(arc)
                current_timing = None
            elif closed == "pin":
                current_pin = None
            continue
        if found.group(1):
            group = found.group(1)
            depth += 1
            stack.append(group)
            if group == "pin":
                current_pin = found.group(2)
                pins[current_pin] = {"direction": None, "clock": False, "arcs": []}
            elif group == "pg_pin":
                supplies.append(found.group(2))
            elif group == "timing":
                current_timing = {}
            continue
        key, value = found.group(3), found.group(4).strip()
        if current_timing is not None and key in ("related_pin", "timing_type"):
            current_timing[key] = value
        elif current_pin is not None and current_timing is None and key == "direction" and stack[-1] == "pin":
            pins[current_pin]["direction"] = value
        elif current_pin is not None and current_timing is None and key == "clock" and stack[-1] == "pin":
            pins[current_pin]["clock"] = value == "true"
    return pins, supplies


def read_table(path):
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in file if line.strip()]


def slack(text):
    value = text.strip().upper()
    if value in ("INF", "1E+30", "1.0E+30"):
        return math.inf
    if value in ("-INF", "-1E+30"):
        return -math.inf
    number = float(value)
    return math.inf if abs(number) >= 1e29 else number


def check_liberty(args):
    misses = Misses("liberty")
    ports = def_pins(args.def_file)
    pins, supplies = liberty_cell(args.lib, args.top)
    port_clocks = {row["port"]: row["clock"] for row in read_table(args.port_clocks)}
    clock_ports = {}
    with open(args.written) as file:
        for line in file:
            match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", line)
            if match:
                clock_ports[match.group(1)] = match.group(2)
    if not clock_ports:
        fail(f"{args.written} creates no clock on a port")

    # Ports and directions
    signal_ports = {name: port for name, port in ports.items() if port["use"] == "SIGNAL"}
    supply_ports = sorted(name for name, port in ports.items() if port["use"] in ("POWER", "GROUND"))
    for name in sorted(set(signal_ports) - set(pins)):
        misses.add(f"port {name} has no pin in the model")
    for name in sorted(set(pins) - set(signal_ports)):
        misses.add(f"model pin {name} is no port of the layout")
    for name in sorted(set(signal_ports) & set(pins)):
        if pins[name]["direction"] != signal_ports[name]["direction"].lower():
            misses.add(f"pin {name}: direction {pins[name]['direction']} in the model, "
                       f"{signal_ports[name]['direction']} in the DEF")
    if sorted(supplies) != supply_ports:
        misses.add(f"model supply pins {sorted(supplies)} differ from the layout's {supply_ports}")

    # Clock ports
    for clock, name in sorted(clock_ports.items()):
        if name not in pins or not pins[name]["clock"]:
            misses.add(f"clock port {name} of {clock} is no clock pin of the model")

    # Arcs of every data port that full timing constrains
    full = {row["port"]: row for row in read_table(args.full) if row["port"] not in clock_ports.values()}
    model = {row["port"]: row for row in read_table(args.model) if row["port"] not in clock_ports.values()}
    arcs_found = 0
    for name, row in sorted(full.items()):
        if name not in pins:
            continue
        timed_setup = math.isfinite(slack(row["setup_slack_ns"]))
        timed_hold = math.isfinite(slack(row["hold_slack_ns"]))
        if not (timed_setup or timed_hold):
            continue
        clock = port_clocks.get(name)
        if clock is None:
            misses.add(f"port {name} is timed but has no port delay in the constraints")
            continue
        related = clock_ports.get(clock)
        arcs = set(pins[name]["arcs"])
        if row["direction"] == "input":
            wanted = ([("setup_rising", timed_setup), ("hold_rising", timed_hold)])
        else:
            wanted = [("rising_edge", True)]
        for kind, needed in wanted:
            if needed and (related, kind) not in arcs:
                misses.add(f"pin {name}: no {kind} arc from {related} (it has {sorted(arcs)})")
            elif needed:
                arcs_found += 1

    # Figures against full timing
    # A positive difference is optimism: the model shows more slack than the layout has.
    optimism = 0.0
    pessimism = 0.0
    compared = 0
    for name, row in sorted(full.items()):
        if name not in model:
            misses.add(f"port {name} is missing from the model's timing")
            continue
        for column, side in (("setup_slack_ns", "setup"), ("hold_slack_ns", "hold")):
            expected = slack(row[column])
            found = slack(model[name][column])
            if not math.isfinite(expected) and not math.isfinite(found):
                continue
            if math.isfinite(expected) != math.isfinite(found):
                misses.add(f"port {name}: {side} slack {found} through the model, {expected} in full timing")
                continue
            compared += 1
            difference = found - expected
            optimism = max(optimism, difference)
            pessimism = max(pessimism, -difference)
            if difference > args.optimism or -difference > args.pessimism:
                misses.add(f"port {name}: {side} slack {found:.4f} ns through the model, {expected:.4f} ns in full "
                           f"timing ({difference * 1000:+.1f} ps)")
    misses.finish(f"{len(pins)} pins, {arcs_found} arcs, {compared} port slacks from {optimism * 1000:.1f} ps "
                  f"optimistic to {pessimism * 1000:.1f} ps pessimistic against full timing (limits "
                  f"{args.optimism * 1000:.0f} and {args.pessimism * 1000:.0f} ps)")


# WRAPPER
def write_wrapper(args):
    ports, _ = netlist(args.netlist, args.top)
    groups = {}
    for bit, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        groups.setdefault(base, [direction, []])[1].append(index)
    declarations = []
    connections = []
    for base, (direction, indexes) in sorted(groups.items()):
        if indexes == [None]:
            declarations.append(f"  {direction} {base};")
        else:
            declarations.append(f"  {direction} [{max(indexes)}:{min(indexes)}] {base};")
        connections.append(f"    .{base}({base})")
    with open(args.out, "w") as file:
        file.write(f"module {args.top}_wrapper ({', '.join(sorted(groups))});\n")
        file.write("\n".join(declarations) + "\n")
        file.write(f"  {args.top} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    print(f"check_views wrapper: {args.out}, {len(groups)} ports")


# SDC
HELPER_WORDS = re.compile(r"\b(source|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built)\b")


def check_sdc(args):
    misses = Misses("sdc")
    ports, nets = netlist(args.netlist, args.top)
    with open(args.sdc) as file:
        for number, line in enumerate(file, 1):
            code = line.split("#")[0]
            if HELPER_WORDS.search(code):
                misses.add(f"{args.sdc} line {number} needs another file or the helper: {line.strip()}")

    # The readback session's log
    # An input that reaches nothing is listed as an unconstrained endpoint, and needs no constraint.
    with open(args.log) as file:
        lines = file.read().splitlines()
    unread = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if re.match(r"Warning: There (is|are) \d+ unconstrained endpoints?\.", line):
            names = []
            while index < len(lines) and lines[index].startswith("  "):
                names.append(lines[index].strip())
                index += 1
            for name in names:
                if ports.get(name) == "input" and not nets.get(name):
                    unread.append(name)
                else:
                    misses.add(f"readback: unconstrained endpoint {name}")
            continue
        if re.search(r"\b(ERROR|Error|WARNING|Warning)\b", line) and not re.search(args.allow, line):
            misses.add(f"readback: {line.strip()}")
    if not any(line.startswith("check_views_sdc: read") for line in lines):
        misses.add("readback did not finish")

    # Every port from the constraints as the timer wrote them back
    inputs = {}
    outputs = {}
    clocks = set()
    constants = set()
    bounded = set()
    with open(args.written) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        names = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        names = [name for group in names for name in group.split()]
        if line.startswith("set_input_delay"):
            for name in names:
                inputs.setdefault(name, set()).update({"-min", "-max"} & set(line.split()) or {"-min", "-max"})
        elif line.startswith("set_output_delay"):
            for name in names:
                outputs.setdefault(name, set()).update({"-min", "-max"} & set(line.split()) or {"-min", "-max"})
        elif line.startswith("create_clock") or line.startswith("create_generated_clock"):
            clocks.update(names)
        elif line.startswith("set_case_analysis"):
            constants.update(names)
        elif line.startswith("set_max_delay") and "-from" in line:
            source = line.split("-from", 1)[1]
            bounded.update(n for group in re.findall(r"\[get_ports \{([^}]*)\}\]", source) for n in group.split())
    constrained = 0
    for name, direction in sorted(ports.items()):
        if direction == "input":
            if name in clocks or name in constants:
                constrained += 1
            elif inputs.get(name) == {"-min", "-max"}:
                constrained += 1
            elif name in bounded and name not in inputs:
                constrained += 1
            else:
                misses.add(f"input {name} has no input delay ({sorted(inputs.get(name, []))}), clock, case or bound")
        else:
            if outputs.get(name) == {"-min", "-max"}:
                constrained += 1
            else:
                misses.add(f"output {name} has no output delay ({sorted(outputs.get(name, []))})")
    note = f"; unread inputs, unconstrained: {', '.join(unread)}" if unread else ""
    misses.finish(f"reads alone, {constrained} of {len(ports)} ports constrained{note}")


def check_sdc_slack(args):
    misses = Misses("sdc-slack")
    alone = {row["group"]: row for row in read_table(args.alone)}
    helper = {row["group"]: row for row in read_table(args.helper)}
    if set(alone) != set(helper):
        misses.add(f"path groups differ: {sorted(alone)} alone, {sorted(helper)} with the helper")
    worst = 0.0
    for group in sorted(set(alone) & set(helper)):
        for column in ("setup_slack_ns", "hold_slack_ns"):
            a, b = slack(alone[group][column]), slack(helper[group][column])
            if math.isfinite(a) != math.isfinite(b):
                misses.add(f"group {group}: {column} {a} alone, {b} with the helper")
                continue
            if not math.isfinite(a):
                continue
            worst = max(worst, abs(a - b))
            if abs(a - b) > args.tolerance:
                misses.add(f"group {group}: {column} {a:.4f} ns alone, {b:.4f} ns with the helper")
    misses.finish(f"{len(alone)} path groups within {worst * 1000:.1f} ps of the source constraints "
                  f"(tolerance {args.tolerance * 1000:.0f} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="sdd")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="LEF pins against the DEF's ports")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--signal-layer", default="met2", help="layer of every signal pin, on the south edge")
    lef.set_defaults(run=check_lef)

    gds = commands.add_parser("gds", help="the GDS's top cell and the DEF's pins drawn in it")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.set_defaults(run=check_gds)

    spef = commands.add_parser("spef", help="every net of the netlist annotated with its connections")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--spef", required=True)
    spef.set_defaults(run=check_spef)

    liberty = commands.add_parser("liberty", help="model pins, arcs and port slacks against full timing")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--port-clocks", required=True)
    liberty.add_argument("--written", required=True, help="the mode's constraints as the timer wrote them")
    liberty.add_argument("--full", required=True)
    liberty.add_argument("--model", required=True)
    liberty.add_argument("--optimism", type=float, required=True, help="most slack the model may add, ns")
    liberty.add_argument("--pessimism", type=float, required=True, help="most slack the model may take, ns")
    liberty.set_defaults(run=check_liberty)

    wrapper = commands.add_parser("wrapper", help="a top module with one instance of the block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    sdc = commands.add_parser("sdc", help="standalone constraints that constrain every port")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--log", required=True)
    sdc.add_argument("--written", required=True)
    sdc.add_argument("--allow", default=r"$^", help="log lines that may warn")
    sdc.set_defaults(run=check_sdc)

    sdc_slack = commands.add_parser("sdc-slack", help="worst slacks with the standalone and the source constraints")
    sdc_slack.add_argument("--alone", required=True)
    sdc_slack.add_argument("--helper", required=True)
    sdc_slack.add_argument("--tolerance", type=float, required=True, help="ns")
    sdc_slack.set_defaults(run=check_sdc_slack)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
