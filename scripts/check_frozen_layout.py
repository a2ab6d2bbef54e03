# Macros, power grid, clock tree, decap and spare cells that an ECO round must keep.
#
#   START=eco_start.odb FINAL=6_final.odb openroad -python -no_splash -exit scripts/check_frozen_layout.py
#   openroad -python -no_splash -exit scripts/check_frozen_layout.py START.odb FINAL.odb
#
#   SINKS=new_sinks.txt ... for a functional round that adds registers
#
# A leaf clock buffer (one whose net reaches only clock pins of registers,
# latches, clock gates and macros, or the tree's dummy loads) may be resized to
# another sg13g2_buf_* and moved. The wires of a resized leaf buffer's nets are
# not compared. A functional round lists its new clock sinks, one
# 'instance pin net' a line; each must sit on that net, which must be a leaf
# net of the start, and those nets' wires are not compared either.
import collections
import os
import re
import sys

import odb

SUPPLIES = ("VDD", "VSS")
SHOWN = 4
DECAP_PREFIX = "sg13g2_decap_"
# Spare cells of release 2.0 (flow/r2_0/spares.tcl), tie cells included
SPARE = re.compile(r"spare_c[0-9]{2}_r[0-9]{2}_[a-z0-9_]+_[0-9]+")


def load(label, path):
    if not path or not os.path.isfile(path):
        return None, f"no {label} database ({path!r})"
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        return None, f"no block in the {label} database ({path})"
    return chip.getBlock(), None


def listed(names):
    names = sorted(names)
    text = ", ".join(str(name) for name in names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def multiset_difference(start, final):
    before = collections.Counter(start)
    after = collections.Counter(final)
    return list((before - after).elements()), list((after - before).elements())


# Macros
def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()),
                                     inst.getOrient(), inst.getPlacementStatus())
    return found


def check_macros(start, final):
    failures = []
    before = macros(start)
    after = macros(final)
    if not before:
        failures.append("macros: none found in the start database")
    missing = before.keys() - after.keys()
    added = after.keys() - before.keys()
    if missing:
        failures.append(f"macros missing from the final database: {len(missing)} ({listed(missing)})")
    if added:
        failures.append(f"macros added in the final database: {len(added)} ({listed(added)})")
    changed = [f"{name} {before[name]} -> {after[name]}"
               for name in before.keys() & after.keys() if before[name] != after[name]]
    if changed:
        failures.append(f"macros changed: {len(changed)} of {len(before)} ({listed(changed)})")
    return failures, f"{len(before)} macros compared (name, master, location, orientation, status)"


# Supply wires and pins
def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                shapes.append(("via", via.getName(), box(sbox)))
            else:
                shapes.append(("wire", sbox.getTechLayer().getName(), box(sbox)))
    return shapes


def pin_shapes(net):
    shapes = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layer = pin_box.getTechLayer()
                shapes.append((bterm.getName(), layer.getName() if layer else "via", box(pin_box),
                               bpin.getPlacementStatus()))
    return shapes


def check_supplies(start, final):
    failures = []
    counts = []
    for name in SUPPLIES:
        nets = {label: block.findNet(name) for label, block in (("start", start), ("final", final))}
        absent = [label for label, net in nets.items() if net is None]
        if absent:
            where = "both databases" if len(absent) == 2 else f"the {absent[0]} database"
            failures.append(f"supply net {name} missing from {where}")
            continue
        for kind, collect in (("special wires", special_shapes), ("pin shapes", pin_shapes)):
            before = collect(nets["start"])
            after = collect(nets["final"])
            if not before:
                failures.append(f"{name} {kind}: none in the start database")
            removed, added = multiset_difference(before, after)
            parts = [f"{len(shapes)} {label} ({listed(shapes)})"
                     for label, shapes in (("removed", removed), ("added", added)) if shapes]
            if parts:
                failures.append(f"{name} {kind} changed: {', '.join(parts)}")
            counts.append(f"{len(before)} {name} {kind}")
    return failures, ", ".join(counts) + " compared"


# Clock-tree cells and pins
def drives_net(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())


def clock_tree(block):
    nets = {}
    cells = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        pins = set()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pins.add((inst.getName(), iterm.getMTerm().getName()))
            # Dummy loads and diodes of the tree are held like its buffers.
            if iterm.isOutputSignal() or (iterm.getMTerm().getSigType() != "CLOCK" and not drives_net(inst)):
                cells[inst.getName()] = inst
        pins.update(("port", bterm.getName()) for bterm in net.getBTerms())
        nets[net.getName()] = (net, pins)
    return nets, cells


def placement(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())


# A leaf net's sinks are clock pins (registers, latches, clock gates, macros) or
# cells that drive nothing (dummy loads, diodes).
def is_leaf_buffer(inst):
    if not inst.getMaster().getName().startswith("sg13g2_buf_"):
        return False
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1 or outputs[0] is None:
        return False
    for iterm in outputs[0].getITerms():
        if iterm.isOutputSignal():
            continue
        if iterm.getMTerm().getSigType() != "CLOCK" and drives_net(iterm.getInst()):
            return False
    return True


def is_leaf_net(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        if iterm.getMTerm().getSigType() != "CLOCK" and drives_net(iterm.getInst()):
            return False
        if iterm.getMTerm().getSigType() == "CLOCK" and any(
                other.isOutputSignal() and other.getNet() is not None and other.getNet().getSigType() == "CLOCK"
                for other in iterm.getInst().getITerms()):
            return False
    return True


def read_sinks(path):
    sinks = {}
    if not path:
        return sinks, None
    if not os.path.isfile(path):
        return sinks, f"no list of new clock sinks ({path!r})"
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                return sinks, f"unreadable line in the list of new clock sinks: {line.strip()!r}"
            sinks[(fields[0], fields[1])] = fields[2]
    return sinks, None


def check_clock_tree(start, final, resized, sinks, sunk):
    failures = []
    before_nets, before_cells = clock_tree(start)
    after_nets, after_cells = clock_tree(final)
    if not before_nets:
        failures.append("clock nets: none found in the start database")
    if not before_cells:
        failures.append("clock-tree cells: none found in the start database")

    for kind, before, after in (("clock nets", before_nets, after_nets),
                                ("clock-tree cells", before_cells, after_cells)):
        missing = before.keys() - after.keys()
        added = after.keys() - before.keys()
        if missing:
            failures.append(f"{kind} missing from the final database: {len(missing)} ({listed(missing)})")
        if added:
            failures.append(f"{kind} added in the final database: {len(added)} ({listed(added)})")

    changed = []
    allowed = []
    for name in sorted(before_cells.keys() & after_cells.keys()):
        old = placement(before_cells[name])
        new = placement(after_cells[name])
        if old == new:
            continue
        if is_leaf_buffer(before_cells[name]) and new[0].startswith("sg13g2_buf_"):
            allowed.append(f"{name}: {old[0]} at {old[1]} {old[2]} -> {new[0]} at {new[1]} {new[2]}")
            if old[0] != new[0]:
                resized.add(name)
        else:
            changed.append(f"{name} {old} -> {new}")
    if changed:
        failures.append(f"clock-tree cells changed: {len(changed)} ({listed(changed)})")
    for text in allowed:
        print(f"allowed  leaf buffer {text}")

    repinned = []
    for name in sorted(before_nets.keys() & after_nets.keys()):
        before_pins = before_nets[name][1]
        after_pins = after_nets[name][1]
        if before_pins == after_pins:
            continue
        added = after_pins - before_pins
        listed_here = {pin for pin in added if sinks.get(pin) == name}
        if before_pins <= after_pins and added == listed_here:
            if is_leaf_net(before_nets[name][0]):
                for pin in sorted(added):
                    print(f"allowed  new sink {pin[0]}/{pin[1]} on leaf net {name}")
                    sunk.add(pin)
                resized.add(("net", name))
                continue
            failures.append(f"new sink on a clock net that is not a leaf: {name} ({listed(added)})")
            continue
        repinned.append(name)
    for pin, name in sorted(sinks.items()):
        if pin not in sunk:
            failures.append(f"listed new sink {pin[0]}/{pin[1]} is not a new sink of leaf net {name}")
    if repinned:
        failures.append(f"clock net pins changed: {len(repinned)} of {len(before_nets)} ({listed(repinned)})")
    summary = (f"{len(before_cells)} clock-tree cells and {len(before_nets)} clock nets compared, "
               f"{len(allowed)} leaf buffer changes and {len(sunk)} new sinks allowed")
    return failures, summary


# Clock wires
# RECT patches are not among the shapes that dbWirePathItr gives, and the
# decoder's getRect cannot be called from Python. Their offsets are read from
# the wire's data after the RECT opcode, relative to the last point decoded.
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def wire_shapes(wire):
    shapes = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), box(shape)))
            else:
                shapes.append(("wire", shape.getTechLayer().getName(), box(shape)))

    rect_offsets = [index for index in range(wire.length())
                    if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    rects = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or rects >= len(rect_offsets):
                raise ValueError(f"RECT without a point or opcode in {wire.getNet().getName()}")
            index = rect_offsets[rects]
            x1, y1, x2, y2 = (wire.getData(index + step) for step in range(4))
            shapes.append(("rect", decoder.getLayer().getName(),
                           (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
            rects += 1
    if rects != len(rect_offsets):
        raise ValueError(f"{rects} RECT shapes decoded against {len(rect_offsets)} opcodes "
                         f"in {wire.getNet().getName()}")
    return shapes


def check_clock_wires(start, final, resized):
    failures = []
    exempt = set()
    exempt.update(name for kind, name in (item for item in resized if isinstance(item, tuple)))
    for block in (start, final):
        for name in resized:
            if isinstance(name, tuple):
                continue
            inst = block.findInst(name)
            exempt.update(iterm.getNet().getName() for iterm in inst.getITerms()
                          if iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK")

    compared = 0
    wires = 0
    changed = []
    for net in start.getNets():
        if net.getSigType() != "CLOCK" or net.getName() in exempt:
            continue
        other = final.findNet(net.getName())
        if other is None:
            continue
        compared += 1
        before = net.getWire()
        after = other.getWire()
        if before is not None:
            wires += 1
        if before is None and after is None:
            continue
        if before is None or after is None or \
                collections.Counter(wire_shapes(before)) != collections.Counter(wire_shapes(after)):
            changed.append(net.getName())
    if wires == 0:
        failures.append("clock wires: none in the start database")
    if changed:
        failures.append(f"clock wires changed: {len(changed)} of {compared} ({listed(changed)})")
    summary = (f"{compared} clock nets compared ({wires} routed), "
               f"{len(exempt)} nets of resized leaf buffers or with new sinks left out")
    return failures, summary


# Decap and spare cells
# Decaps are held with their status, since a round's start removes unlocked
# fill; spare cells by placement alone, since a change that uses them rewires them.
def held_cells(block):
    decaps = {}
    spares = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(DECAP_PREFIX):
            decaps[inst.getName()] = placement(inst) + (inst.getPlacementStatus(),)
        elif SPARE.fullmatch(inst.getName().replace("\\", "")):
            spares[inst.getName()] = placement(inst)
    return decaps, spares


def check_held_cells(start, final):
    failures = []
    before = held_cells(start)
    after = held_cells(final)
    for kind, old, new in zip(("decap cells", "spare cells"), before, after):
        removed = old.keys() - new.keys()
        added = new.keys() - old.keys()
        changed = [f"{name} {old[name]} -> {new[name]}" for name in old.keys() & new.keys() if old[name] != new[name]]
        parts = [f"{len(names)} {label} ({listed(names)})"
                 for label, names in (("removed", removed), ("added", added), ("changed", changed)) if names]
        if parts:
            failures.append(f"{kind} changed: {', '.join(parts)}")
    summary = f"{len(before[0])} decaps and {len(before[1])} spare cells compared"
    return failures, summary


def main():
    paths = sys.argv[1:3] if len(sys.argv) >= 3 else [os.environ.get("START"), os.environ.get("FINAL")]
    failures = 0
    blocks = []
    for label, path in zip(("start", "final"), paths):
        block, error = load(label, path)
        if error:
            print(f"FAIL  {error}")
            failures += 1
        blocks.append(block)
    if failures:
        print(f"frozen layout check: {failures} failures")
        return 1
    start, final = blocks
    print(f"start {paths[0]}\nfinal {paths[1]}")

    sinks, error = read_sinks(sys.argv[3] if len(sys.argv) >= 4 else os.environ.get("SINKS"))
    if error:
        print(f"FAIL  {error}")
        print("frozen layout check: 1 failures")
        return 1
    resized = set()
    sunk = set()
    items = (("1 macros", lambda: check_macros(start, final)),
             ("2 power grid", lambda: check_supplies(start, final)),
             ("3 clock tree", lambda: check_clock_tree(start, final, resized, sinks, sunk)),
             ("4 clock wires", lambda: check_clock_wires(start, final, resized)),
             ("5 decap and spare cells", lambda: check_held_cells(start, final)))
    summaries = []
    for title, check in items:
        found, summary = check()
        for text in found:
            print(f"FAIL  {text}")
        failures += len(found)
        summaries.append(f"{title}: {'FAIL' if found else 'PASS'}, {summary}")

    print("\n".join(summaries))
    print(f"frozen layout check: {failures} failures")
    return 0 if failures == 0 else 1


sys.exit(main())
