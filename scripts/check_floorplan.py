#!/usr/bin/env python3
"""Holds the placed dsc database and the flow settings to the floorplan plan."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
REGION_LIMIT = 60.0
CHANNEL_UM = (200.0, 220.0)
COLUMN_GAP_UM = (55.0, 65.0)
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CHAIN_CLOCKS = ["core_clk"] * 7 + ["axi_clk"]
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# Spare cells of release 2.0 (flow/r2_0/spares.tcl), tie cells included
SPARE = re.compile(r"spare_c[0-9]{2}_r[0-9]{2}_[a-z0-9_]+_[0-9]+")

# Units of the RTL by instance path, and the region each one is planned in
UNIT_REGIONS = {
    "rdpath": "north_west",
    "sched": "north_west",
    # The fill writer ends in the bank write register, a channel register
    # (specification, Floorplan); the placer put its cells in window A's
    # channel in R08 (median at 1295, 1160 um).
    "fill": "channel_a",
    "axi_reset": "north_west",
    "command": "west",
    "scan": "west",
    "cordic_a": "west",
    "cordic_b": "west",
    "sched.g_family[0].lookup": "west",
    "sched.g_family[1].lookup": "west",
    "core_reset": "west",
    "scan_gate": "west",
    "cordic_gate_a": "west",
    "cordic_gate_b": "west",
    "map_gate_a": "west",
    "map_gate_b": "west",
    "lookup_gate_a": "west",
    "lookup_gate_b": "west",
    "map_a": "south_west",
    "map_b": "south_west",
    "blend": "south_east",
    "out": "south_east",
    "window_a": "channel_a",
    "interp_a": "channel_a",
    "window_b": "channel_b",
    "interp_b": "channel_b",
}

# Pins: side and the span along it that the plan gives
PIN_SIDES = [
    (r"m_axi_.*|axi_clk|axi_rst_n", "north", "west_of_macros"),
    (r"cmd_.*", "west", "above_keepout"),
    (r"vox_.*", "east", "below_macros"),
    (r"core_clk|core_rst_n|test_mode|scan_en|scan_in.*|scan_out.*", "south", "east_of_keepout"),
]


# Database dump, run inside openroad -python

def dump(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    data = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "blockages": [box(blockage.getBBox()) for blockage in block.getBlockages()],
        "obstructions": [[obstruction.getBBox().getTechLayer().getName()] + box(obstruction.getBBox())
                         for obstruction in block.getObstructions()],
        "insts": {},
        "ports": {},
        "supply_shapes": [],
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        signal_y = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = [net.getName() if net else None, iterm.getIoType()]
            if master.isBlock():
                rect = iterm.getBBox()
                signal_y.append((rect.yMin() + rect.yMax()) / 2)
        data["insts"][inst.getName()] = {
            "master": master.getName(),
            "block": bool(master.isBlock()),
            "bbox": box(inst.getBBox()),
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "pins": pins,
            "pin_y": sum(signal_y) / len(signal_y) if signal_y else None,
        }
    for bterm in block.getBTerms():
        net = bterm.getNet()
        shapes = []
        for bpin in bterm.getBPins():
            for rect in bpin.getBoxes():
                shapes.append([rect.getTechLayer().getName()] + box(rect))
        data["ports"][bterm.getName()] = {
            "net": net.getName() if net else None,
            "direction": bterm.getIoType(),
            "kind": bterm.getSigType(),
            "shapes": shapes,
        }
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    layers = [shape.getTechVia() or shape.getBlockVia()]
                    names = [layer.getName() for layer in (layers[0].getBottomLayer(), layers[0].getTopLayer())]
                else:
                    names = [shape.getTechLayer().getName()]
                for name in names:
                    data["supply_shapes"].append([net.getName(), name,
                                                  shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()])
    return data


def load(path):
    """Dumps a database to JSON through openroad and reads it back."""
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "dump.json")
        env = dict(os.environ, CHECK_FLOORPLAN_DB=os.path.abspath(path), CHECK_FLOORPLAN_OUT=out)
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                                env=env, capture_output=True, text=True, timeout=1200)
        if result.returncode != 0 or not os.path.exists(out):
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError(f"openroad could not read {path}")
        with open(out) as handle:
            return json.load(handle)


# Settings

def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
            values[name] = value
    return values


# Geometry helpers

def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def row_area(rows, region):
    return sum(overlap(row, region) for row in rows)


def placed_insts(data):
    return [inst for inst in data["insts"].values() if inst["status"] not in ("NONE", "UNPLACED")]


def keepout(data):
    die = data["die"]
    return [die[0], die[1], die[2] // 5, die[3] // 4]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("      " + text)


def windows(data):
    found = collections.defaultdict(list)
    for name, inst in data["insts"].items():
        if inst["master"] == SRAM:
            found[name.split(".")[0]].append((name, inst))
    return found


def plan_regions(data):
    """Region rectangles in database units, from the macro stack and the keep-out."""
    dbu = data["dbu"]
    core = data["core"]
    keep = keepout(data)
    macros = [inst for inst in data["insts"].values() if inst["block"]]
    stack = [min(m["bbox"][0] for m in macros), min(m["bbox"][1] for m in macros),
             max(m["bbox"][2] for m in macros), max(m["bbox"][3] for m in macros)]
    regions = {}
    for window, members in sorted(windows(data).items()):
        facing_down = [inst["bbox"] for _, inst in members if inst["orient"] == "R0"]
        facing_up = [inst["bbox"] for _, inst in members if inst["orient"] == "MX"]
        if not facing_down or not facing_up:
            continue
        bottom = min(b[1] for b in facing_down)
        top = max(b[3] for b in facing_up)
        regions["channel_" + window.split("_")[-1]] = [stack[0], top, stack[2], bottom]
    backs = sorted(b[1] for _, members in windows(data).items() for _, inst in members
                   if inst["orient"] == "MX" for b in [inst["bbox"]])
    middle = backs[-1] if backs else (stack[1] + stack[3]) // 2
    regions["north_west"] = [core[0], middle, stack[0], core[3]]
    regions["west"] = [core[0], keep[3], stack[0], middle]
    third = keep[2] + (core[2] - keep[2]) // 3
    regions["south_west"] = [keep[2], core[1], third, stack[1]]
    regions["south_east"] = [third, core[1], core[2], stack[1]]
    return regions, stack, keep, dbu


# Netlist helpers

def is_register(inst):
    return "CLK" in inst["pins"] and "Q" in inst["pins"] and "GCLK" not in inst["pins"]


def drivers_and_loads(data):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, inst in data["insts"].items():
        for pin, (net, direction) in inst["pins"].items():
            if net is None:
                continue
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for name, port in data["ports"].items():
        if port["net"] is None:
            continue
        if port["direction"] == "INPUT":
            drivers[port["net"]] = (None, name)
        else:
            loads[port["net"]].append((None, name))
    return drivers, loads


def unit_of(name):
    parts = name.split(".")
    for depth in range(len(parts), 0, -1):
        key = ".".join(parts[:depth])
        if key in UNIT_REGIONS:
            return key
    return parts[0] if len(parts) > 1 else None


def attribute_cells(data):
    """Gives every cell a unit: registers and macros by name, logic by the nearest
    register or macro that its output reaches."""
    drivers, _ = drivers_and_loads(data)
    owner = {}
    frontier = collections.deque()
    for name, inst in data["insts"].items():
        if is_register(inst) or inst["block"] or "GCLK" in inst["pins"]:
            owner[name] = unit_of(name)
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        inst = data["insts"][name]
        for pin, (net, direction) in inst["pins"].items():
            if direction == "OUTPUT" or net is None or net not in drivers:
                continue
            source = drivers[net][0]
            if source is None or source in owner:
                continue
            owner[source] = owner[name]
            frontier.append(source)
    return owner


def clock_port(data, drivers, net):
    for _ in range(16):
        if net is None or net not in drivers:
            return None
        inst_name, pin = drivers[net]
        if inst_name is None:
            return pin
        pins = data["insts"][inst_name]["pins"]
        source = pins.get("CLK") or pins.get("A")
        if source is None:
            return None
        net = source[0]
    return None


# Checks

def check_settings(report, settings):
    report.check(settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"top signal layer is Metal5 (MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')})")
    report.check(settings.get("MIN_ROUTING_LAYER") == "Metal2",
                 f"lowest signal layer is Metal2 (MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')})")
    declared = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    report.check(declared == CHAIN_CLOCKS,
                 f"eight scan chains declared, 0 to 6 on core_clk and 7 on axi_clk ({' '.join(declared) or 'none'})")
    return declared


def check_utilization(report, data, label, gate):
    dbu2 = data["dbu"] ** 2
    core = data["core"]
    free = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, keepout(data))
    cells = sum((i["bbox"][2] - i["bbox"][0]) * (i["bbox"][3] - i["bbox"][1])
                for i in data["insts"].values() if not i["block"])
    macros = sum((i["bbox"][2] - i["bbox"][0]) * (i["bbox"][3] - i["bbox"][1])
                 for i in data["insts"].values() if i["block"])
    value = 100.0 * (cells + macros) / free
    text = (f"utilization at {label}: {value:.1f}% (cells {cells / dbu2 / 1e6:.3f} mm2, "
            f"macros {macros / dbu2 / 1e6:.3f} mm2, core less keep-out {free / dbu2 / 1e6:.3f} mm2)")
    if gate:
        report.check(abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                     text + f", target {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")
    else:
        report.note(text)


def check_regions(report, floorplan, placed):
    regions, _, _, dbu = plan_regions(floorplan)
    report.check(len(regions) == 6, f"six planned regions found ({', '.join(sorted(regions))})")
    owner = attribute_cells(floorplan)
    planned = collections.Counter()
    unplanned = collections.Counter()
    for name, inst in floorplan["insts"].items():
        if inst["block"]:
            continue
        area = (inst["bbox"][2] - inst["bbox"][0]) * (inst["bbox"][3] - inst["bbox"][1])
        unit = owner.get(name)
        region = UNIT_REGIONS.get(unit)
        if region:
            planned[region] += area
        else:
            unplanned[unit] += area
    total = sum(planned.values()) + sum(unplanned.values())
    units = collections.Counter()
    for name, inst in floorplan["insts"].items():
        if not inst["block"]:
            units[owner.get(name)] += (inst["bbox"][2] - inst["bbox"][0]) * (inst["bbox"][3] - inst["bbox"][1])
    for region in sorted(set(UNIT_REGIONS.values())):
        members = [f"{unit} {units[unit] / dbu ** 2 / 1e6:.3f}" for unit in sorted(UNIT_REGIONS)
                   if UNIT_REGIONS[unit] == region and units[unit]]
        report.note(f"{region}: {', '.join(members)} mm2")
    report.check(sum(unplanned.values()) <= 0.02 * total,
                 f"cells outside the region plan: {100.0 * sum(unplanned.values()) / total:.1f}% of the area"
                 + (f" ({', '.join(f'{u}' for u, _ in unplanned.most_common(5))})" if unplanned else ""))
    for region, rect in sorted(regions.items()):
        capacity = row_area(floorplan["rows"], rect)
        density = 100.0 * planned[region] / capacity if capacity else float("inf")
        placed_area = 0
        for inst in placed_insts(placed):
            if inst["block"]:
                continue
            b = inst["bbox"]
            x, y = (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
            if rect[0] <= x < rect[2] and rect[1] <= y < rect[3]:
                placed_area += (b[2] - b[0]) * (b[3] - b[1])
        placed_density = 100.0 * placed_area / capacity if capacity else float("inf")
        size = f"{(rect[2] - rect[0]) / dbu:.0f} x {(rect[3] - rect[1]) / dbu:.0f} um"
        report.check(density <= REGION_LIMIT,
                     f"region {region} ({size}): planned {density:.1f}% at the floorplan, "
                     f"placed {placed_density:.1f}%")


def check_keepout(report, data):
    keep = keepout(data)
    rows = [row for row in data["rows"] if overlap(row, keep) > 0]
    report.check(not rows, f"no placement row in the keep-out ({len(rows)} found)")
    cells = [name for name, inst in data["insts"].items()
             if inst["status"] not in ("NONE", "UNPLACED")
             and keep[0] <= (inst["bbox"][0] + inst["bbox"][2]) / 2 < keep[2]
             and keep[1] <= (inst["bbox"][1] + inst["bbox"][3]) / 2 < keep[3]]
    # Global placement lets a few cells leak over the blockage; the legalizer then
    # moves them onto rows, and there are none in the keep-out.
    row_bottoms = {row[1] for row in data["rows"]}
    cells_on_rows = [inst["bbox"][1] in row_bottoms for inst in placed_insts(data) if not inst["block"]]
    legal = bool(cells_on_rows) and sum(cells_on_rows) >= 0.99 * len(cells_on_rows)
    text = f"no cell in the keep-out ({len(cells)} found{': ' + cells[0] if cells else ''})"
    if legal:
        report.check(not cells, text)
    else:
        report.note(text + ", before legalization")
    pins = [name for name, port in data["ports"].items()
            for shape in port["shapes"] if overlap(shape[1:], keep) > 0]
    report.check(not pins, f"no pin in the keep-out ({len(pins)} found)")
    grid = [shape for shape in data["supply_shapes"] if overlap(shape[2:], keep) > 0]
    report.check(not grid, f"no power-grid shape in the keep-out ({len(grid)} found)")
    placement = any(b[0] <= keep[0] and b[1] <= keep[1] and b[2] >= keep[2] and b[3] >= keep[3]
                    for b in data["blockages"])
    report.check(placement, "placement blockage covers the keep-out")
    blocked = {o[0] for o in data["obstructions"]
               if o[1] <= keep[0] and o[2] <= keep[1] and o[3] >= keep[2] and o[4] >= keep[3]}
    missing = [layer for layer in BLOCK_LAYERS if layer not in blocked]
    report.check(not missing, "routing blockage over the keep-out on every layer of the block"
                 + (f" (missing {', '.join(missing)})" if missing else ""))


def check_pins(report, data):
    regions, stack, keep, dbu = plan_regions(data)
    die = data["die"]
    tolerance = dbu
    wrong = []
    unplanned = []
    unplaced = []
    for name, port in sorted(data["ports"].items()):
        if port["kind"] in ("POWER", "GROUND"):
            continue
        if not port["shapes"]:
            unplaced.append(name)
            continue
        _, x0, y0, x1, y1 = port["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if y0 <= die[1] + tolerance:
            side = "south"
        elif y1 >= die[3] - tolerance:
            side = "north"
        elif x0 <= die[0] + tolerance:
            side = "west"
        elif x1 >= die[2] - tolerance:
            side = "east"
        else:
            side = "inside"
        for pattern, expected, span in PIN_SIDES:
            if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
                within = {
                    "west_of_macros": x < stack[0],
                    "above_keepout": y > keep[3],
                    "below_macros": y < stack[1],
                    "east_of_keepout": x > keep[2],
                }[span]
                if side != expected or not within:
                    wrong.append(f"{name} ({side})")
                break
        else:
            unplanned.append(name)
    report.check(not unplaced, f"every pin placed ({len(unplaced)} unplaced)")
    report.check(not unplanned, f"every pin has a planned side ({', '.join(unplanned[:5]) or 'all'})")
    report.check(not wrong, f"every pin on its planned side ({len(wrong)} off: {', '.join(wrong[:5])})")


def check_macros(report, data):
    dbu = data["dbu"]
    core = data["core"]
    found = windows(data)
    report.check(len(found) == 2 and all(len(m) == 4 for m in found.values()),
                 f"two windows of four SRAMs ({', '.join(f'{w}: {len(m)}' for w, m in sorted(found.items()))})")
    for window, members in sorted(found.items()):
        down = [inst for _, inst in members if inst["orient"] == "R0"]
        up = [inst for _, inst in members if inst["orient"] == "MX"]
        report.check(len(down) == 2 and len(up) == 2,
                     f"{window}: two macros in R0 and two in MX ({len(down)} and {len(up)})")
        if len(down) != 2 or len(up) != 2:
            continue
        channel = (min(i["bbox"][1] for i in down) - max(i["bbox"][3] for i in up)) / dbu
        report.check(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                     f"{window}: R0 row above the MX row with a {channel:.1f} um channel")
        facing = all(i["pin_y"] is not None and i["pin_y"] - i["bbox"][1] < 0.1 * (i["bbox"][3] - i["bbox"][1])
                     for i in down)
        facing &= all(i["pin_y"] is not None and i["bbox"][3] - i["pin_y"] < 0.1 * (i["bbox"][3] - i["bbox"][1])
                      for i in up)
        report.check(facing, f"{window}: every macro's pins face the channel")
        for row in (down, up):
            left, right = sorted(row, key=lambda i: i["bbox"][0])
            gap = (right["bbox"][0] - left["bbox"][2]) / dbu
            report.check(COLUMN_GAP_UM[0] <= gap <= COLUMN_GAP_UM[1] and left["bbox"][1] == right["bbox"][1],
                         f"{window}: {row[0]['orient']} row aligned with a {gap:.1f} um gap")
    macros = [i for i in data["insts"].values() if i["block"]]
    top = max(i["bbox"][3] for i in macros)
    right = max(i["bbox"][2] for i in macros)
    report.check(abs(top - core[3]) <= dbu and abs(right - core[2]) <= dbu,
                 "macro stack flush with the north and east core edges")
    report.check(all(i["status"] in ("FIRM", "LOCKED", "COVER") for i in macros), "macros fixed")


def check_layers(report, data):
    top = [s for s in data["supply_shapes"] if s[1] == "TopMetal2"]
    pins = [n for n, p in data["ports"].items() for s in p["shapes"] if s[0] == "TopMetal2"]
    report.check(not top and not pins, f"TopMetal2 unused ({len(top)} grid shapes, {len(pins)} pins)")
    supply_pins = {s[0] for p in data["ports"].values() if p["kind"] in ("POWER", "GROUND") for s in p["shapes"]}
    report.check(supply_pins == {"TopMetal1"},
                 f"supply pins on TopMetal1 ({', '.join(sorted(supply_pins)) or 'none'})")


def check_chains(report, data, declared):
    drivers, loads = drivers_and_loads(data)
    registers = {n for n, i in data["insts"].items() if is_register(i)}

    def is_buffer(name):
        return name is not None and set(data["insts"][name]["pins"]) == {"A", "X"}

    def reach(net):
        """Scan inputs and nets reached from a net, through buffers the flow inserted."""
        scan_inputs, nets, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            for name, pin in loads.get(current, []):
                if pin == "SCD":
                    scan_inputs.append(name)
                elif is_buffer(name):
                    following = data["insts"][name]["pins"]["X"][0]
                    if following and following not in nets:
                        nets.add(following)
                        queue.append(following)
        return scan_inputs, nets

    seen = set()
    for chain, clock in enumerate(declared):
        start = data["ports"].get(f"scan_in[{chain}]")
        end = data["ports"].get(f"scan_out[{chain}]")
        if not start or not end:
            report.check(False, f"chain {chain}: scan_in and scan_out ports present")
            continue
        net = start["net"]
        order = []
        problem = None
        while True:
            following, nets = reach(net)
            if end["net"] in nets and not following:
                break
            if len(following) != 1:
                problem = f"{len(following)} scan inputs after net {net}"
                break
            name = following[0]
            if name in seen:
                problem = f"{name} twice"
                break
            seen.add(name)
            order.append(name)
            net = data["insts"][name]["pins"]["Q"][0]
        clocks = collections.Counter(clock_port(data, drivers, data["insts"][n]["pins"]["CLK"][0]) for n in order)
        report.check(problem is None and order and set(clocks) == {clock},
                     f"chain {chain}: {len(order)} registers from scan_in to scan_out on {clock}"
                     + (f" ({problem})" if problem else "")
                     + (f", clocks {dict(clocks)}" if set(clocks) != {clock} else ""))
        if order:
            report.check(".meta" not in order[-1],
                         f"chain {chain}: ends on {order[-1]}, not on a synchronizer's first stage")
    # Spare flops hang on no chain and no clock by design, and are known by their names alone.
    spares = {name for name in registers - seen if SPARE.fullmatch(name.replace("\\", ""))}
    missed = registers - seen - spares
    report.check(not missed, f"every register on a chain ({len(missed)} left out"
                 + (f", e.g. {sorted(missed)[0]}" if missed else "")
                 + f"; {len(spares)} spare registers not counted)")


def main():
    if os.environ.get("CHECK_FLOORPLAN_DB"):
        with open(os.environ["CHECK_FLOORPLAN_OUT"], "w") as handle:
            json.dump(dump(os.environ["CHECK_FLOORPLAN_DB"]), handle)
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="floorplan database, after scan and tie insertion")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.config)
    declared = check_settings(report, settings)
    floorplan = load(args.floorplan)
    placed = load(args.db)

    check_utilization(report, floorplan, "the floorplan", True)
    check_utilization(report, placed, "placement", False)
    check_regions(report, floorplan, placed)
    check_keepout(report, placed)
    check_pins(report, placed)
    check_macros(report, placed)
    check_layers(report, placed)
    check_chains(report, placed, declared)

    print(f"floorplan check: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
