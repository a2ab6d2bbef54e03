#!/usr/bin/env python3
"""Rank OpenROAD's cumulative antenna ratios, without diffusion, of the nets into
the gates that the strict antenna deck flags, against the rule's limit."""

import re
import sys


def main():
    places, report = sys.argv[1], sys.argv[2]
    cells = []
    for line in open(places):
        match = re.match(r"gate at \(([-\d.]+), ([-\d.]+)\) in (\S+) \((\S+)\)", line)
        if not match:
            print(f"antenna trace: unparsed line in {places}: {line.rstrip()}")
            return 1
        cells.append(match.group(3))
    if not cells:
        print(f"antenna trace: no cell holds a flagged gate ({places})")
        return 1

    net = pin = layer = None
    ratio = None
    worst = {}
    pins = 0
    for line in open(report):
        text = line.strip()
        if text.startswith("=== net "):
            net, pin, layer, ratio = text[8:], None, None, None
        elif text.startswith("Pin:"):
            pin = text.split()[1]
            pins += 1
        elif text.startswith("Layer:"):
            layer = text.split()[1]
        elif text.startswith("Cumulative area ratio:"):
            ratio = float(text.split()[-1])
        else:
            match = re.match(r"Required ratio:\s+([\d.]+) \(Cumulative area\)", text)
            if match and ratio is not None and pin is not None:
                limit = float(match.group(1))
                # Only the partial nets that no diffusion joins: their limit is
                # the rule's plain cumulative ratio
                if limit > 0 and limit <= 200.0:
                    share = ratio / limit
                    if share > worst.get((net, pin), (0.0,))[0]:
                        worst[(net, pin)] = (share, ratio, limit, layer)
    if pins == 0:
        print(f"antenna trace: no per-pin report read from {report}")
        return 1
    flagged = {cell.replace("\\", "") for cell in cells}
    print(f"{len(worst)} pins of the flagged cells with a partial net that no diffusion joins")
    print("share  ratio  limit  layer    net -> pin")
    for (name, target), (share, value, limit, where) in sorted(worst.items(), key=lambda e: -e[1][0]):
        if target.rsplit("/", 1)[0].replace("\\", "") not in flagged:
            continue
        if share < 0.5:
            break
        print(f"{share:5.3f} {value:6.1f} {limit:6.1f}  {where:8s} {name} -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
