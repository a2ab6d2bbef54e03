# Copies of a routed database with one frozen item changed, for make eco-frozen-check-bad.
#
#   openroad -python -no_splash -exit tests/cases/frozen_bad/make_bad.py 6_final.odb OUTDIR
import os
import sys

import odb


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


source, folder = sys.argv[1:3]
for case in (intact, macro_moved, vdd_via, clock_buffer, leaf_buffer, clock_wire):
    db, block = load(source)
    print(f"{case.__name__}: {case(db, block)}")
    odb.write_db(db, os.path.join(folder, f"{case.__name__}.odb"))
    db.destroy(db)
