# Routed wires that a new routing session can read back.
#
#   DB=6_final.odb openroad -python -no_splash -exit scripts/check_wires.py
#
# Counts, over every net's wire in the database, the router's patch shapes and
# the runs of three points on one layer with no via between them whose ends
# differ in both x and y. The router of a new session reads such a run as one
# non-orthogonal segment and stops (DRT-1010). extract_parasitics, run on the
# database in the routing session, removes the patches and leaves these runs.
# Prints PASS or FAIL and exits 1 on any such run or on a database without
# routed signal wires.
import os
import sys

import odb


def main():
    path = os.environ.get("DB")
    if not path or not os.path.isfile(path):
        print(f"FAIL  no database (DB={path!r})")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    decoder_type = odb.dbWireDecoder
    wires = 0
    patches = 0
    runs = 0
    nets = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        wires += 1
        decoder = decoder_type()
        decoder.begin(wire)
        points = []
        bad = 0
        while True:
            op = decoder.next()
            if op == decoder_type.END_DECODE:
                break
            if op == decoder_type.RECT:
                patches += 1
            if op in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if op == decoder_type.POINT else decoder.getPoint_ext()
                points.append((point[0], point[1]))
                if len(points) >= 3:
                    first, last = points[-3], points[-1]
                    if first[0] != last[0] and first[1] != last[1]:
                        bad += 1
            else:
                points = []
        if bad:
            runs += bad
            nets.append(net.getName())
    print(f"      {wires} nets with wires, {patches} patch shapes")
    if wires == 0:
        print("FAIL  no routed signal wire in the database")
        return 1
    text = f"runs a new routing session reads as non-orthogonal: {runs} on {len(nets)} nets"
    if nets:
        text += f" ({', '.join(nets[:3])}{' and more' if len(nets) > 3 else ''})"
    print(("PASS  " if runs == 0 else "FAIL  ") + text)
    return 0 if runs == 0 else 1


sys.exit(main())
