# Copies of a placed database with spare flops added, for make floorplan-check-spares.
#
#   openroad -python -no_splash -exit -threads 1 tests/cases/floorplan_bad/spare_bad.py [3_3_place_gp.odb] [OUTDIR]
import os
import sys

import odb

SOURCE = "build/orfs/results/ihp-sg13g2/dsc/base/3_3_place_gp.odb"
FOLDER = "build/floorplan_spares"
# Spare groups outside the grid of flow/r2_0/spares.tcl, so that they never meet real ones
GROUPS = [f"spare_c{column:02d}_r90" for column in range(90, 94)]
FLOP = "sg13g2_sdfrbpq_1"
TIE = "sg13g2_tielo"
TIE_PIN = "L_LO"
CHAIN = 3


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def add_spares(db, block):
    """One spare flop a group at the west end of a row, every input tied low by the group's tie cell."""
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
    flop_master = db.findMaster(FLOP)
    tie_master = db.findMaster(TIE)
    for number, group in enumerate(GROUPS):
        names = (f"{group}_sdfrbpq_1_0", f"{group}_tie_0")
        if any(block.findInst(name) is not None for name in names):
            raise RuntimeError(f"{group} is in the database already")
        row = rows[(number + 1) * len(rows) // (len(GROUPS) + 1)]
        x = row.getBBox().xMin()
        y = row.getBBox().yMin()
        net = odb.dbNet_create(block, f"{group}_tie_0_net")
        for name, master in zip(names, (flop_master, tie_master)):
            inst = odb.dbInst_create(block, master, name)
            inst.setOrient(row.getOrient())
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += master.getWidth()
        flop, tie = (block.findInst(name) for name in names)
        tie.findITerm(TIE_PIN).connect(net)
        for iterm in flop.getITerms():
            if iterm.isInputSignal():
                iterm.connect(net)
        tied = sorted(iterm.getMTerm().getName() for iterm in net.getITerms() if iterm.getInst() == flop)
        if tied != ["CLK", "D", "RESET_B", "SCD", "SCE"]:
            raise RuntimeError(f"{names[0]}: inputs tied low are {' '.join(tied)}")

        # Marked after the connections, which odb refuses on a dont_touch instance
        for item in (flop, tie, net):
            item.setDoNotTouch(True)
    return f"{len(GROUPS)} spare flops in {GROUPS[0]} to {GROUPS[-1]}"


def scan_input(net):
    """The one flop whose SCD a net reaches, through buffers."""
    found = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif inst.getMaster().getName().startswith("sg13g2_buf_") and iterm.getMTerm().getName() == "A":
                following = inst.findITerm("X").getNet()
                if following is not None:
                    pending.append(following)
    return found[0] if len(found) == 1 else None


def chain_flops(block, index):
    """Flops of a chain from scan_in on."""
    flops = []
    flop = scan_input(block.findBTerm(f"scan_in[{index}]").getNet())
    while flop is not None:
        flops.append(flop)
        net = flop.findITerm("Q").getNet()
        flop = scan_input(net) if net is not None else None
    return flops


def take_off(block):
    """Joins the next flop's SCD to the flop before a middle flop of the chain, and leaves its SCD open."""
    flops = chain_flops(block, CHAIN)
    if len(flops) < 3:
        raise RuntimeError(f"chain {CHAIN}: {len(flops)} flops traced from scan_in")
    # A flop whose Q net reaches the next SCD without a buffer, so that no buffer is left hanging
    for position in range(len(flops) // 2, len(flops) - 1):
        flop, following = flops[position], flops[position + 1]
        if following.findITerm("SCD").getNet() == flop.findITerm("Q").getNet():
            break
    else:
        raise RuntimeError(f"chain {CHAIN}: no plain link from Q to SCD after the middle")
    previous = flop.findITerm("SCD").getNet()
    flop.findITerm("SCD").disconnect()
    following.findITerm("SCD").disconnect()
    following.findITerm("SCD").connect(previous)
    return flop.getName()


source = sys.argv[1] if len(sys.argv) > 1 else SOURCE
folder = sys.argv[2] if len(sys.argv) > 2 else FOLDER
os.makedirs(folder, exist_ok=True)

# Spare flops alone
db, block = load(source)
print(f"spares: {add_spares(db, block)}")
odb.write_db(db, os.path.join(folder, "spares.odb"))

# A functional flop off its chain as well
flop = take_off(block)
print(f"loose: {flop} taken off chain {CHAIN}, spare flops kept")
odb.write_db(db, os.path.join(folder, "loose.odb"))
with open(os.path.join(folder, "loose.txt"), "w") as handle:
    handle.write(flop + "\n")
