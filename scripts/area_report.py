"""Row area of a placed database and what takes it: logic, spare cells, decaps, fill.

  openroad -python -exit scripts/area_report.py DB
"""
import re
import sys

import odb
from openroad import Design, Tech

SPARE = re.compile(r"spare_c[0-9]{2}_r[0-9]{2}_[a-z0-9_]+_[0-9]+")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
area = lambda box: (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu

rows = sum(area(row.getBBox()) for row in block.getRows())
kinds = {"logic": [0, 0.0], "spare": [0, 0.0], "decap": [0, 0.0], "fill": [0, 0.0], "tap": [0, 0.0]}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        continue
    name = master.getName()
    if SPARE.fullmatch(inst.getName()):
        kind = "spare"
    elif name.startswith("sg13g2_decap_"):
        kind = "decap"
    elif name.startswith("sg13g2_fill_"):
        kind = "fill"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or "tap" in name:
        kind = "tap"
    else:
        kind = "logic"
    kinds[kind][0] += 1
    kinds[kind][1] += area(inst.getBBox())
if rows <= 0 or kinds["logic"][0] == 0:
    sys.exit("FAIL no rows or no cells")
print(f"row area {rows:.0f} um2")
for kind, (count, used) in kinds.items():
    print(f"{kind:6s} {count:7d} cells {used:10.0f} um2 {100 * used / rows:5.1f}% of the rows")
logic = kinds["logic"][1] + kinds["tap"][1]
print(f"utilization without decaps {100 * (logic + kinds['spare'][1]) / rows:.1f}%, "
      f"with decaps {100 * (logic + kinds['spare'][1] + kinds['decap'][1]) / rows:.1f}%")
