#!/usr/bin/env python3
"""Largest antenna ratio against its limit, per net, from OpenROAD's verbose antenna report.

Every ratio whose required value is above zero is compared with that value. The
check fails when a net comes above the margin (0.9 of the limit by default), or
when the report holds no net or a line that is not read.
"""
import argparse
import re
import sys

NET = re.compile(r"^Net: (\S+)$")
PIN = re.compile(r"^\s*Pin:\s+(\S+)")
LAYER = re.compile(r"^\s*Layer: (\S+)$")
RATIO = re.compile(r"^\s*(Partial|Cumulative) (area|side area) ratio:\s+([\d.eE+-]+)$")
REQUIRED = re.compile(r"^\s*Required ratio:\s+([\d.eE+-]+) \(([^)]*)\)( \(VIOLATED\))?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--margin", type=float, default=0.9)
    parser.add_argument("--list", metavar="FILE", help="write the net and pin of each ratio above the margin")
    args = parser.parse_args()

    worst = {}
    flagged = set()
    net = pin = layer = None
    ratio = None
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL  antenna margin: cannot read {args.report} ({error})")
        return 1
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("[") or line.strip().startswith("Cell type:"):
            continue
        line = line.rstrip()
        for pattern in (NET, PIN, LAYER, RATIO, REQUIRED):
            match = pattern.match(line)
            if match:
                break
        else:
            print(f"FAIL  antenna margin: unread line {number}: {line.strip()!r}")
            return 1
        if pattern is NET:
            net = match.group(1)
        elif pattern is PIN:
            pin = match.group(1)
        elif pattern is LAYER:
            layer = match.group(1)
        elif pattern is RATIO:
            ratio = float(match.group(3))
        else:
            required = float(match.group(1))
            if ratio is None or net is None:
                print(f"FAIL  antenna margin: a required ratio without its ratio at line {number}")
                return 1
            if required > 0:
                share = ratio / required
                if share > worst.get(net, (0.0,))[0]:
                    worst[net] = (share, pin, layer, ratio, required, match.group(2))
                if share > args.margin:
                    flagged.add((net, pin))
            ratio = None
    if not worst:
        print("FAIL  antenna margin: no net with a limit in the report")
        return 1
    ranked = sorted(worst.items(), key=lambda item: -item[1][0])
    over = [item for item in ranked if item[1][0] > args.margin]
    for name, (share, pin, layer, ratio, required, kind) in ranked[:5]:
        print(f"  {share:.3f} of the limit: net {name}, pin {pin}, {layer}, {kind} {ratio} against {required}")
    if args.list:
        with open(args.list, "w") as handle:
            for net_name, pin_name in sorted(flagged):
                handle.write(f"{net_name} {pin_name}\n")
    status = "FAIL" if over else "PASS"
    print(f"{status}  antenna margin: {len(worst)} nets read, {len(over)} above {args.margin} of the limit, "
          f"largest {ranked[0][1][0]:.3f}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
