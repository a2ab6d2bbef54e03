"""A copy of a placed database with one functional register's clock pin left open.

  openroad -python -exit tests/cases/ci_bad/unclock.py DB OUT_DB OUT_NAME
"""
import re
import sys

import odb
from openroad import Design, Tech

SPARE = re.compile(r"spare_c[0-9]{2}_r[0-9]{2}_[a-z0-9_]+_[0-9]+")

source, target, name_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
chosen = None
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    clock = inst.findITerm("CLK")
    # A datapath register, which the constraints name in no exception
    if clock is None or SPARE.fullmatch(inst.getName()) or not inst.getName().startswith("interp_a."):
        continue
    if clock.getNet() is not None:
        chosen = inst
        break
if chosen is None:
    sys.exit("FAIL no functional register with a clock")
chosen.findITerm("CLK").disconnect()
odb.write_db(design.getDb(), target)
with open(name_file, "w") as handle:
    handle.write(chosen.getName() + "\n")
print(f"clock pin left open: {chosen.getName()}")
