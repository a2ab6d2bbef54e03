#!/usr/bin/env python3
"""Check the hand-off views of dsc: ports, outline and corner order of the timing views."""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}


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
    text = open(path).read()
    module = re.search(r"module\s+dsc\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module dsc")
    ports = {}
    for direction in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;",
                                 module.group(2), re.M):
        width = abs(int(direction.group(3)) - int(direction.group(4))) + 1 if direction.group(2) else 1
        ports[direction.group(5)] = width
    if not ports:
        raise ValueError(f"{path}: no ports read")
    return ports


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    if not size or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="LIB")
    args = parser.parse_args()

    failures = []
    ports = netlist_ports(args.netlist)
    bits = {f"{name}[{bit}]" if width > 1 else name
            for name, width in ports.items() for bit in range(width)}

    # Abstract
    size, lef_pins = lef_macro(args.lef)
    if abs(size[0] - args.die[0]) > 0.01 or abs(size[1] - args.die[1]) > 0.01:
        failures.append(f"LEF size {size[0]} x {size[1]} against the die {args.die[0]} x {args.die[1]}")
    for name in sorted(bits - lef_pins):
        failures.append(f"LEF lacks pin {name}")
    for name in sorted(lef_pins - bits):
        if name not in ("VDD", "VSS"):
            failures.append(f"LEF pin {name} is not a port of the netlist")
    print(f"LEF: {size[0]} x {size[1]} um, {len(lef_pins)} pins")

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

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    print(f"views check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
