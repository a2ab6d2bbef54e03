#!/usr/bin/env python3
"""Check a set of hand-off views of dsc: ports, outline, keep-out, pin order and corner
order, and that the set matches the base revision's in ports, pin order and outline."""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
EDGES = ("north", "east", "south", "west")
PINS_HEADER = "port,direction,edge,order,layer,position_um"
EPSILON = 1e-4


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    """Liberty as nested groups; every statement must end in ';' or a group."""
    items = tokens(open(path).read())
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(items):
        word = items[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 >= len(items):
            raise ValueError(f"{path}: statement cut off at '{word}'")
        following = items[position + 1]
        if following == ":":
            value = items[position + 2].strip('"')
            stack[-1].attributes[word] = value
            # The closing semicolon is optional in Liberty.
            position += 4 if items[position + 3] == ";" else 3
        elif following == "(":
            end = items.index(")", position)
            args = [item.strip('"') for item in items[position + 2:end] if item != ","]
            after = items[end + 1] if end + 1 < len(items) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            elif after == ";":
                stack[-1].attributes.setdefault(word, []).append(args)
                position = end + 2
            else:
                raise ValueError(f"{path}: unparsed statement '{word}'")
        else:
            raise ValueError(f"{path}: unparsed token '{word}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def library_ports(library):
    """Port names with bit counts, and the timing arcs by (pin, related pin, type)."""
    cell = [group for group in library.groups if group.kind == "cell"]
    if len(cell) != 1:
        raise ValueError("expected one cell")
    widths = {}
    for group in library.groups:
        if group.kind == "type":
            widths[group.args[0]] = int(group.attributes["bit_width"])
    ports = {}
    arcs = {}

    def pins(group):
        for member in group.groups:
            if member.kind == "pin":
                yield member
            elif member.kind == "bus":
                yield from pins(member)

    for member in cell[0].groups:
        if member.kind == "pin":
            ports[member.args[0]] = 1
        elif member.kind == "bus":
            ports[member.args[0]] = widths[member.attributes["bus_type"]]
    for pin in pins(cell[0]):
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (pin.args[0], timing.attributes.get("related_pin"),
                   timing.attributes.get("timing_type"))
            values = []
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    for row in table.attributes.get("values", []):
                        values += [float(number) for entry in row for number in entry.split(",")]
            if values:
                arcs[key] = sorted(values)[len(values) // 2]
    return ports, arcs


def netlist_ports(path):
    """Port widths and directions of module dsc."""
    text = open(path).read()
    module = re.search(r"module\s+dsc\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module dsc")
    ports = {}
    directions = {}
    for direction in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;",
                                 module.group(2), re.M):
        width = abs(int(direction.group(3)) - int(direction.group(4))) + 1 if direction.group(2) else 1
        ports[direction.group(5)] = width
        directions[direction.group(5)] = direction.group(1)
    if not ports:
        raise ValueError(f"{path}: no ports read")
    return ports, directions


def port_bits(ports):
    """Bit names as the LEF and the pin file spell them, with their port's name."""
    return {f"{name}[{bit}]" if width > 1 else name: name
            for name, width in ports.items() for bit in range(width)}


LEF_LAYER = re.compile(r"LAYER\s+(\S+)\s*;")
LEF_RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "PORT", "END")


def lef_shapes(body, path, section, others=()):
    """(layer, left, bottom, right, top) of every RECT in a PIN or OBS body."""
    shapes = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if not line or line.split()[0] in others:
            continue
        named = LEF_LAYER.fullmatch(line)
        box = LEF_RECT.fullmatch(line)
        if named:
            layer = named.group(1)
        elif box and layer:
            shapes.append((layer, *(float(value) for value in box.groups())))
        else:
            raise ValueError(f"{path}: unparsed line in {section}: '{line}'")
    return shapes


def lef_macro(path):
    """SIZE, each pin's layers and rectangles, and the obstructions."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[pin.group(1)] = lef_shapes(pin.group(2), path, f"PIN {pin.group(1)}", PIN_STATEMENTS)
    if not size or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    sections = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if len(sections) > 1:
        raise ValueError(f"{path}: {len(sections)} OBS sections")
    obstructions = {}
    for layer, *box in lef_shapes(sections[0] if sections else "", path, "OBS"):
        obstructions.setdefault(layer, []).append(tuple(box))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_pin_file(path):
    """Layer, centre and size of each pin from place_pin lines; any other line but a comment fails."""
    placed = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{([\d.]+) ([\d.]+)\} "
                         r"-pin_size \{([\d.]+) ([\d.]+)\}$")
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unread line {line!r}")
        name, layer, *values = match.groups()
        if name in placed:
            raise ValueError(f"{path}:{number}: pin {name} placed twice")
        placed[name] = (layer, *(round(float(value), 3) for value in values))
    if not placed:
        raise ValueError(f"{path}: no place_pin line")
    return placed


def overlap(first, second):
    """Width and height that two rectangles share, None where they only touch or miss."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return (width, height) if width > EPSILON and height > EPSILON else None


def coordinates(box):
    return " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box)


def uncovered(region, boxes):
    """Area of region that none of boxes covers."""
    xs = sorted({region[0], region[2], *(min(max(value, region[0]), region[2]) for box in boxes for value in box[0::2])})
    ys = sorted({region[1], region[3], *(min(max(value, region[1]), region[3]) for box in boxes for value in box[1::2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def check_keepout(pins, obstructions, layers, keepout, size):
    """Failures of the abstract's pins and obstructions against the keep-out."""
    failures = []
    for name, shapes in sorted(pins.items()):
        for layer, *box in shapes:
            if overlap(box, keepout):
                failures.append(f"LEF pin {name} on {layer} at {coordinates(box)} lies in the keep-out")
    for layer in layers:
        if layer not in obstructions:
            failures.append(f"LEF has no OBS on {layer}")
    rest = [(0.0, keepout[3], size[0], size[1]), (keepout[2], 0.0, size[0], keepout[3])]
    for layer, boxes in obstructions.items():
        if layer not in layers:
            failures.append(f"LEF OBS on {layer}, a layer the block leaves to the chip")
            continue
        for box in boxes:
            if overlap(box, keepout):
                failures.append(f"LEF OBS on {layer} covers the keep-out (RECT {coordinates(box)})")
            if box[0] < -EPSILON or box[1] < -EPSILON or box[2] > size[0] + EPSILON or box[3] > size[1] + EPSILON:
                failures.append(f"LEF OBS on {layer} reaches outside the outline (RECT {coordinates(box)})")
        area = sum(uncovered(region, boxes) for region in rest)
        if area > EPSILON:
            failures.append(f"LEF OBS on {layer} leaves {area:.3f} um2 of the outline outside the keep-out open")
    return failures


def read_pins(path):
    """The pin-order file as {port bit: (direction, edge, order, layer, position)}."""
    lines = open(path).read().splitlines()
    if not lines or lines[0] != PINS_HEADER:
        raise ValueError(f"{path}: header is not '{PINS_HEADER}'")
    pins = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError("not six fields")
            name, direction, edge, order, layer, position = fields
            if direction not in ("input", "output", "inout") or edge not in EDGES or not layer:
                raise ValueError("unknown direction, edge or layer")
            row = (direction, edge, int(order), layer, float(position))
        except ValueError as error:
            raise ValueError(f"{path}:{number}: unparsed row '{line}' ({error})")
        if name in pins:
            raise ValueError(f"{path}:{number}: port {name} listed twice")
        pins[name] = row
    return pins


def check_pins(pins, bits, directions, lef_pins, die):
    """Failures of the pin file against the netlist, the LEF and the die."""
    failures = []
    for name in sorted(set(bits) - set(pins)):
        failures.append(f"pin file lacks port {name}")
    for name in sorted(set(pins) - set(bits)):
        failures.append(f"pin file port {name} is not a port of the netlist")
    for name, (direction, edge, order, layer, position) in sorted(pins.items()):
        if name in bits and direction != directions[bits[name]]:
            failures.append(f"pin file: {name} is {direction}, the netlist has {directions[bits[name]]}")
        shapes = [shape for shape in lef_pins.get(name, []) if shape[0] == layer and on_edge(shape, edge, die)]
        if not any(abs(centre(shape, edge) - position) < 0.001 for shape in shapes):
            failures.append(f"pin file: {name} on the {edge} edge at {position} um on {layer} "
                            f"matches no LEF shape of the pin")
    for edge in EDGES:
        edge_pins = sorted((order, position) for _, pin_edge, order, _, position in pins.values() if pin_edge == edge)
        if [order for order, _ in edge_pins] != list(range(1, len(edge_pins) + 1)):
            failures.append(f"pin file: the {edge} edge is not numbered 1 to {len(edge_pins)}")
        positions = [position for _, position in edge_pins]
        if positions != sorted(set(positions)):
            failures.append(f"pin file: the order on the {edge} edge does not follow the positions")
    return failures


def on_edge(shape, edge, die):
    _, left, bottom, right, top = shape
    return {"north": abs(top - die[1]), "south": abs(bottom), "east": abs(right - die[0]),
            "west": abs(left)}[edge] < 0.001


def centre(shape, edge):
    """The centre of a pin shape along its edge."""
    _, left, bottom, right, top = shape
    return (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2


def describe(pin):
    if pin is None:
        return "nowhere"
    direction, edge, order, layer, position = pin
    return f"{direction}, {edge} {order}, {layer} at {position} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pins", required=True, metavar="CSV", help="pin-order file")
    parser.add_argument("--keepout", required=True, nargs=2, type=float, metavar=("X", "Y"),
                        help="north-east corner of the south-west keep-out in um")
    parser.add_argument("--obs-layers", required=True, nargs="+", metavar="LAYER",
                        help="layers the abstract must obstruct outside the keep-out")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="LIB")
    parser.add_argument("--base-netlist", metavar="NETLIST", help="the base revision's netlist")
    parser.add_argument("--base-lef", metavar="LEF", help="the base revision's abstract")
    parser.add_argument("--base-pins", metavar="CSV", help="the base revision's pin-order file")
    parser.add_argument("--pin-file", metavar="TCL", help="place_pin lines that give every signal pin's layer, centre and size")
    args = parser.parse_args()
    base_views = (args.base_netlist, args.base_lef, args.base_pins)
    if any(base_views) and not all(base_views):
        parser.error("give the base revision's netlist, LEF and pin-order file together")

    failures = []
    ports, directions = netlist_ports(args.netlist)
    bits = port_bits(ports)

    # Abstract
    size, lef_pins, obstructions = lef_macro(args.lef)
    if abs(size[0] - args.die[0]) > 0.01 or abs(size[1] - args.die[1]) > 0.01:
        failures.append(f"LEF size {size[0]} x {size[1]} against the die {args.die[0]} x {args.die[1]}")
    for name in sorted(set(bits) - set(lef_pins)):
        failures.append(f"LEF lacks pin {name}")
    for name in sorted(set(lef_pins) - set(bits)):
        if name not in ("VDD", "VSS"):
            failures.append(f"LEF pin {name} is not a port of the netlist")
    print(f"LEF: {size[0]} x {size[1]} um, {len(lef_pins)} pins")

    # Keep-out
    keepout = (0.0, 0.0, *args.keepout)
    found = check_keepout(lef_pins, obstructions, args.obs_layers, keepout, size)
    failures += found
    print(f"keep-out {args.keepout[0]} x {args.keepout[1]} um: OBS on {', '.join(obstructions) or 'no layer'}, "
          f"{len(found)} failures")

    # Pin order
    pins = read_pins(args.pins)
    failures += check_pins(pins, bits, directions, lef_pins, size)
    edges = ", ".join(f"{edge} {sum(pin[1] == edge for pin in pins.values())}" for edge in EDGES)
    print(f"pin file: {len(pins)} pins ({edges})")

    # Timing views
    arcs = {}
    for corner in CORNERS:
        path = getattr(args, corner)
        library = parse_liberty(path).groups[0]
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        if abs(voltage - VOLTAGE[corner]) > 0.001:
            failures.append(f"{corner} view {path}: nominal voltage {voltage}, expected {VOLTAGE[corner]}")
        lib_ports, arcs[corner] = library_ports(library)
        for supply in ("VDD", "VSS"):
            if lib_ports.pop(supply, None) is None:
                failures.append(f"{corner} view lacks the supply pin {supply}")
        if lib_ports != ports:
            missing = sorted(set(ports) ^ set(lib_ports))
            changed = sorted(name for name in set(ports) & set(lib_ports) if ports[name] != lib_ports[name])
            failures.append(f"{corner} view: ports differ from the netlist ({missing + changed})")
        print(f"{corner}: {len(lib_ports)} ports, {len(arcs[corner])} arcs with delay tables, {voltage} V")

    # Corner order
    # A view written with other corners loaded takes the slow delays, so every
    # delay arc must grow from the fast to the slow view.
    common = set(arcs["slow"]) & set(arcs["typ"]) & set(arcs["fast"])
    if not common:
        failures.append("no delay arc is common to the three views")
    for key in sorted(common, key=str):
        fast, typ, slow = (arcs[corner][key] for corner in ("fast", "typ", "slow"))
        if not fast < typ < slow:
            failures.append(f"arc {key}: fast {fast}, typ {typ}, slow {slow} out of order")
    for corner in CORNERS:
        if set(arcs[corner]) != common:
            failures.append(f"{corner} view has arcs that another view lacks")
    print(f"{len(common)} delay arcs compared across the corners")

    # Against the base revision
    if all(base_views):
        base_ports, base_directions = netlist_ports(args.base_netlist)
        if (base_ports, base_directions) != (ports, directions):
            differ = sorted(name for name in set(ports) | set(base_ports)
                            if (ports.get(name), directions.get(name)) != (base_ports.get(name), base_directions.get(name)))
            failures.append(f"ports differ from the base revision ({differ})")
        base_size, base_lef_pins, _ = lef_macro(args.base_lef)
        if base_size != size:
            failures.append(f"outline {size[0]} x {size[1]} against the base revision's {base_size[0]} x {base_size[1]}")
        for name in sorted(set(lef_pins) | set(base_lef_pins)):
            if lef_pins.get(name) != base_lef_pins.get(name):
                failures.append(f"LEF pin {name} differs from the base revision's")
        base_pins = read_pins(args.base_pins)
        moved = sorted(name for name in set(pins) | set(base_pins) if pins.get(name) != base_pins.get(name))
        for name in moved:
            failures.append(f"pin order: {name} is {describe(pins.get(name))}, "
                            f"in the base revision {describe(base_pins.get(name))}")
        print(f"base revision: {len(base_ports)} ports, outline {base_size[0]} x {base_size[1]} um, "
              f"{len(base_pins)} pins, {len(moved)} placed otherwise")

    # Against the pin file
    if args.pin_file:
        placed = read_pin_file(args.pin_file)
        for name in sorted(set(placed) | (set(lef_pins) - {"VDD", "VSS"})):
            want = placed.get(name)
            shapes = lef_pins.get(name, [])
            have = [(layer, round((left + right) / 2, 3), round((bottom + top) / 2, 3),
                     round(right - left, 3), round(top - bottom, 3)) for layer, left, bottom, right, top in shapes]
            if want is None:
                failures.append(f"pin file lacks pin {name}")
            elif have != [want]:
                failures.append(f"pin {name}: LEF has {have or 'no shape'}, the pin file {want}")
        print(f"pin file {args.pin_file}: {len(placed)} pins compared")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    print(f"views check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
