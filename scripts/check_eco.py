#!/usr/bin/env python3
"""Hold an ECO round's cell changes to the share of the base's cells that the plan allows."""

import argparse
import json
import sys

CHANGES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def figures(path):
    with open(path) as handle:
        return json.load(handle)["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="sign-off report.json of the ECO database")
    parser.add_argument("--base", required=True, help="sign-off report.json of the base database")
    parser.add_argument("--limit-pct", type=float, default=4.0)
    args = parser.parse_args()

    try:
        eco = figures(args.eco)
        base = figures(args.base)
        counts = {name: int(eco[name]) for name in CHANGES}
        cells = int(base["placed_cells"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL  ECO disturbance: cannot read the figures ({error!r})")
        return 1

    changed = sum(counts.values())
    share = 100.0 * changed / cells
    detail = ", ".join(f"{name} {value}" for name, value in counts.items())
    status = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{status}  ECO disturbance: {changed} of {cells} cells ({share:.2f}%, at most {args.limit_pct}%): {detail}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
