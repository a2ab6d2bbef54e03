# Copies of a functional round's database and new-sink list with one clock change, for make functional-frozen-check-bad.
#
#   openroad -python -no_splash -exit tests/cases/functional_bad/make_bad.py 6_final.odb new_sinks.txt OUTDIR
import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_sinks(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def write_sinks(path, sinks):
    with open(path, "w") as handle:
        for fields in sinks:
            handle.write(" ".join(fields) + "\n")


def drives_clock(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def intact(db, block, sinks):
    return "no change", sinks


# The first new sink moves to a clock net that drives further buffers, and the
# list names that net.
def not_leaf(db, block, sinks):
    name, pin, net_name = sinks[0]
    trunk = None
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.getSigType() != "CLOCK":
            continue
        if any(iterm.isInputSignal() and drives_clock(iterm.getInst()) for iterm in net.getITerms()):
            trunk = net
            break
    if trunk is None:
        raise RuntimeError("no clock net between buffers")
    iterm = block.findInst(name).findITerm(pin)
    iterm.disconnect()
    iterm.connect(trunk)
    changed = [[name, pin, trunk.getName()]] + sinks[1:]
    return f"{name}/{pin} moved from {net_name} to {trunk.getName()}", changed


# The database is intact, but the list leaves out one new sink.
def unlisted(db, block, sinks):
    return f"{sinks[0][0]}/{sinks[0][1]} left out of the list", sinks[1:]


source, sink_list, folder = sys.argv[1:4]
for case in (intact, not_leaf, unlisted):
    db, block = load(source)
    text, sinks = case(db, block, read_sinks(sink_list))
    print(f"{case.__name__}: {text}")
    odb.write_db(db, os.path.join(folder, f"{case.__name__}.odb"))
    write_sinks(os.path.join(folder, f"{case.__name__}.txt"), sinks)
    db.destroy(db)
