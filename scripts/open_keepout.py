# Opens the keep-out in the block's abstract.
#
#   openroad -python -no_splash -exit -threads 1 scripts/open_keepout.py \
#       --odb dsc.odb --abstract dsc_abstract.lef --keepout X Y --out dsc.lef
#
# write_abstract_lef -bloat_occupied_layers obstructs the whole outline on every
# layer the block uses, keep-out included. We replace each of those rectangles
# by the outline less the keep-out, and write nothing unless they are exactly
# the outline and no shape of the database reaches into the keep-out.
import argparse
import decimal
import os
import re
import sys

import odb

SHOWN = 10
OBS_SECTION = re.compile(r"^\s*OBS\s*\n(.*?)(?=^\s*END\s*$)", re.M | re.S)
LAYER = re.compile(r"LAYER\s+(\S+)\s*;")
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def to_dbu(text, dbu):
    value = decimal.Decimal(text) * dbu
    if value != value.to_integral_value():
        raise ValueError(f"{text} um is off the grid of {dbu} units a micron")
    return int(value)


def to_um(value, dbu):
    return format(decimal.Decimal(value) / dbu, "f")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def span(box, dbu):
    return " ".join(to_um(value, dbu) for value in box) + " um"


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


# Keep-out in the database
def check_keepout(block, keepout, die, dbu):
    failures = []
    expected = (die[0], die[1], die[2] // 5, die[3] // 4)
    if keepout != expected:
        failures.append(f"keep-out {span(keepout, dbu)} is not the floorplan's {span(expected, dbu)}")
    if keepout not in [rect(blockage.getBBox()) for blockage in block.getBlockages()]:
        failures.append("no placement blockage over the keep-out")
    obstructed = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if rect(box) == keepout and box.getTechLayer() is not None:
            obstructed.add(box.getTechLayer().getName())
    return obstructed, failures


# Block shapes in the keep-out
def shapes_inside(block, keepout, dbu):
    found = []
    counts = dict.fromkeys(("pin shapes", "special wire shapes", "signal wire shapes", "instances"), 0)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                counts["pin shapes"] += 1
                if overlaps(rect(box), keepout):
                    found.append(f"pin {bterm.getName()} at {span(rect(box), dbu)}")
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                counts["special wire shapes"] += 1
                if overlaps(rect(box), keepout):
                    found.append(f"special wire of {net.getName()} at {span(rect(box), dbu)}")
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                counts["signal wire shapes"] += 1
                if overlaps(rect(shape.shape), keepout):
                    found.append(f"wire of {net.getName()} at {span(rect(shape.shape), dbu)}")
    for inst in block.getInsts():
        if inst.isPlaced():
            counts["instances"] += 1
            if overlaps(rect(inst.getBBox()), keepout):
                found.append(f"instance {inst.getName()} ({inst.getMaster().getName()}) at {span(rect(inst.getBBox()), dbu)}")
    return found, counts


# Obstructions of the abstract
def read_obstructions(text, path, dbu):
    sections = list(OBS_SECTION.finditer(text))
    if len(sections) != 1:
        raise ValueError(f"{path}: {len(sections)} OBS sections, expected one")
    layers = {}
    layer = None
    for line in sections[0].group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        named = LAYER.fullmatch(line)
        box = RECT.fullmatch(line)
        if named:
            layer = named.group(1)
            layers.setdefault(layer, [])
        elif box and layer:
            layers[layer].append(tuple(to_dbu(value, dbu) for value in box.groups()))
        else:
            raise ValueError(f"{path}: unparsed OBS line '{line}'")
    return sections[0], layers


def opened(layers, keepout, die, dbu):
    north = (die[0], keepout[3], die[2], die[3])
    east = (keepout[2], die[1], die[2], keepout[3])
    lines = []
    for layer in layers:
        lines.append(f"    LAYER {layer} ;\n")
        for box in (north, east):
            lines.append("     RECT  " + " ".join(to_um(value, dbu) for value in box) + " ;\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--abstract", required=True, metavar="LEF")
    parser.add_argument("--keepout", required=True, nargs=2, metavar=("X", "Y"),
                        help="north-east corner of the keep-out in um")
    parser.add_argument("--out", required=True, metavar="LEF")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{args.odb}: no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    if die[:2] != (0, 0):
        raise ValueError(f"{args.odb}: die {die} does not start at the origin")
    keepout = (die[0], die[1], *(to_dbu(value, dbu) for value in args.keepout))

    failures = []
    obstructed, found = check_keepout(block, keepout, die, dbu)
    failures += found
    inside, counts = shapes_inside(block, keepout, dbu)
    failures += [f"{shape} lies in the keep-out" for shape in inside]
    print(f"keep-out {span(keepout, dbu)}, obstructed in the database on {', '.join(sorted(obstructed)) or 'no layer'}")
    print("checked " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) +
          f", {len(inside)} in the keep-out")

    text = open(args.abstract).read()
    section, layers = read_obstructions(text, args.abstract, dbu)
    if not layers:
        failures.append(f"{args.abstract}: OBS names no layer")
    for layer, boxes in layers.items():
        if boxes != [die]:
            shown = ", ".join(span(box, dbu) for box in boxes) or "empty"
            failures.append(f"{args.abstract}: OBS on {layer} is {shown}, not the outline {span(die, dbu)}")
        if layer not in obstructed:
            failures.append(f"OBS layer {layer} has no routing obstruction over the keep-out in the database")
    print(f"abstract: OBS over the outline on {', '.join(layers)}")

    if failures:
        for failure in failures[:SHOWN]:
            print(f"FAIL {failure}")
        print(f"keep-out: {len(failures)} failures, {args.out} not written")
        return 1
    temporary = args.out + ".new"
    with open(temporary, "w") as channel:
        channel.write(text[:section.start(1)] + opened(layers, keepout, die, dbu) + text[section.end(1):])
    os.replace(temporary, args.out)
    print(f"keep-out: 0 failures, {args.out} written with the keep-out open on {len(layers)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
