# Copies of a routed database with one frozen item changed, for make eco-frozen-check-bad
# and, with the cases named, make frozen-check-decap-bad.
#
#   openroad -python -no_splash -exit tests/cases/frozen_bad/make_bad.py 6_final.odb OUTDIR [CASE ...]
import os
import sys

import odb

PROBE_DECAP = "decap_probe"
# A spare group outside the grid of flow/r2_0/spares.tcl, so that it never meets a real one
PROBE_SPARE = "spare_c99_r99_inv_2_0"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def clock_buffers(block):
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getMaster().getName().startswith("sg13g2_buf_"):
            continue
        output = inst.findITerm("X").getNet()
        if output is not None and output.getSigType() == "CLOCK":
            yield inst, output


def drives_clock(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def resize(db, inst):
    name = "sg13g2_buf_4" if inst.getMaster().getName() != "sg13g2_buf_4" else "sg13g2_buf_8"
    old = inst.getMaster().getName()
    if not inst.swapMaster(db.findMaster(name)):
        raise RuntimeError(f"cannot resize {inst.getName()}")
    return f"{inst.getName()} {old} -> {name}"


def intact(db, block):
    return "no change"


def macro_moved(db, block):
    macro = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getName())[0]
    site = block.getRows()[0].getSite().getWidth()
    x, y = macro.getLocation()
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x + site, y)
    macro.setPlacementStatus(status)
    return f"{macro.getName()} moved east by {site}"


def vdd_via(db, block):
    for swire in block.findNet("VDD").getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                text = f"via at {sbox.xMin()} {sbox.yMin()}"
                odb.dbSBox.destroy(sbox)
                return text
    raise RuntimeError("no VDD via")


def clock_buffer(db, block):
    for inst, output in clock_buffers(block):
        if any(drives_clock(iterm.getInst()) for iterm in output.getITerms() if iterm.isInputSignal()):
            return resize(db, inst)
    raise RuntimeError("no clock buffer that drives another")


# A leaf net here reaches only clock pins, so the copy must pass.
def leaf_buffer(db, block):
    for inst, output in clock_buffers(block):
        sinks = [iterm for iterm in output.getITerms() if iterm.isInputSignal()]
        if sinks and all(iterm.getMTerm().getSigType() == "CLOCK" for iterm in sinks):
            return resize(db, inst)
    raise RuntimeError("no leaf clock buffer")


def clock_wire(db, block):
    for inst, output in clock_buffers(block):
        if output.getWire() is not None and \
                any(drives_clock(iterm.getInst()) for iterm in output.getITerms() if iterm.isInputSignal()):
            odb.dbWire.destroy(output.getWire())
            return f"wire of {output.getName()} removed"
    raise RuntimeError("no routed clock net between buffers")


# Decap and spare cells
# The start copy gets one LOCKED decap and one spare cell, so that the cases work
# on a database with none of its own.
def add_probes(db, block):
    row = min(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
    x, y = row.getBBox().xMin(), row.getBBox().yMin()
    for name, master_name, status in ((PROBE_DECAP, "sg13g2_decap_4", "LOCKED"),
                                      (PROBE_SPARE, "sg13g2_inv_2", "PLACED")):
        if block.findInst(name) is not None:
            raise RuntimeError(f"{name} is in the database already")
        master = db.findMaster(master_name)
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        inst.setPlacementStatus(status)
        x += master.getWidth()
    return f"{PROBE_DECAP} and {PROBE_SPARE} added at {row.getBBox().xMin()} {y}"


def probe_start(db, block):
    return add_probes(db, block)


# Written apart from probe_start with the same probes, so the pair must pass.
def probe_kept(db, block):
    return add_probes(db, block)


def decap_removed(db, block):
    add_probes(db, block)
    odb.dbInst.destroy(block.findInst(PROBE_DECAP))
    return f"{PROBE_DECAP} removed"


def decap_unlocked(db, block):
    add_probes(db, block)
    block.findInst(PROBE_DECAP).setPlacementStatus("PLACED")
    return f"{PROBE_DECAP} LOCKED -> PLACED"


def spare_moved(db, block):
    add_probes(db, block)
    inst = block.findInst(PROBE_SPARE)
    site = block.getRows()[0].getSite().getWidth()
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
    return f"{PROBE_SPARE} moved east by {site}"


FROZEN_CASES = (intact, macro_moved, vdd_via, clock_buffer, leaf_buffer, clock_wire)
HELD_CASES = (probe_start, probe_kept, decap_removed, decap_unlocked, spare_moved)

source, folder = sys.argv[1:3]
named = {case.__name__: case for case in FROZEN_CASES + HELD_CASES}
unknown = [name for name in sys.argv[3:] if name not in named]
if unknown:
    raise SystemExit(f"unknown cases: {' '.join(unknown)}")
for case in [named[name] for name in sys.argv[3:]] or FROZEN_CASES:
    db, block = load(source)
    print(f"{case.__name__}: {case(db, block)}")
    odb.write_db(db, os.path.join(folder, f"{case.__name__}.odb"))
    db.destroy(db)
