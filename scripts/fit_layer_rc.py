#!/usr/bin/env python3
"""Fit each routing layer's wire capacitance to an extracted routed block.

Reads the routed DEF (each net's wire length on Metal1 to Metal5) and the
extracted SPEF of the same database (each net's total capacitance), fits
capacitance per um of each layer by least squares over the nets of at least
--min-um of wire, and prints the fit beside the values that the flow's
estimates use (--flow, a Tcl file of set_layer_rc lines). The fit is nominal,
as the extraction rules are; sign-off's slow corner scales wire capacitance
by 1.12.

    scripts/fit_layer_rc.py --def 6_final.def --spef 6_final.spef --flow setRC.tcl
"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def def_lengths(path):
    """Routed length in um of each layer for every regular net."""
    units = None
    lengths = {}
    in_nets = False
    net = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0)
                layer = None
                last = None
                continue
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            i = 0
            while i < len(tokens):
                token = tokens[i]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[i + 1]
                    last = None
                    i += 2
                elif token in ("RECT", "VIRTUAL"):
                    i = tokens.index(")", i) + 1
                elif token == "(" and layer is not None:
                    end = tokens.index(")", i)
                    point = tokens[i + 1:end]
                    if len(point) >= 2:
                        if last is None:
                            last = (int(point[0]), int(point[1]))
                        else:
                            x = last[0] if point[0] == "*" else int(point[0])
                            y = last[1] if point[1] == "*" else int(point[1])
                            if layer in lengths[net]:
                                lengths[net][layer] += abs(x - last[0]) + abs(y - last[1])
                            last = (x, y)
                    i = end + 1
                else:
                    i += 1
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    return {net: {l: v / units for l, v in by_layer.items()} for net, by_layer in lengths.items()}


def spef_caps(path):
    """Total capacitance in fF of every net of a SPEF in pF."""
    names = {}
    caps = {}
    in_map = False
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()
                caps[names.get(key, key)] = float(cap)
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    return {net: cap * unit for net, cap in caps.items()}


def flow_caps(path):
    """Capacitance in fF/um of each layer from set_layer_rc lines."""
    caps = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+(\S+)", line)
            if match:
                caps[match.group(1)] = float(match.group(2)) * 1e3
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--flow", required=True, help="Tcl file with the flow's set_layer_rc lines")
    parser.add_argument("--min-um", type=float, default=100.0)
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    caps = spef_caps(args.spef)
    flow = flow_caps(args.flow)
    missing = [l for l in LAYERS if l not in flow]
    if missing:
        print(f"FAIL  no set_layer_rc capacitance for {', '.join(missing)} in {args.flow}")
        return 1

    rows, extracted = [], []
    for net, by_layer in lengths.items():
        total = sum(by_layer.values())
        if total >= args.min_um and net in caps:
            rows.append([by_layer[l] for l in LAYERS])
            extracted.append(caps[net])
    if len(rows) < 100:
        print(f"FAIL  only {len(rows)} nets of at least {args.min_um} um match the SPEF")
        return 1
    a = np.array(rows)
    y = np.array(extracted)
    fit, *_ = np.linalg.lstsq(a, y, rcond=None)
    estimate = a @ np.array([flow[l] for l in LAYERS])
    ratio = y / estimate
    print(f"nets fitted: {len(y)} of at least {args.min_um:g} um ({len(caps)} in the SPEF)")
    print("layer    fit fF/um  x1.12 (slow)  flow fF/um")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer:8s} {value:9.4f}  {value * 1.12:12.4f}  {flow[layer]:10.4f}")
    print(f"extracted / flow estimate on the routed lengths: median {np.median(ratio):.3f}, "
          f"10th percentile {np.percentile(ratio, 10):.3f}, 90th {np.percentile(ratio, 90):.3f}")
    long = a.sum(axis=1) >= 800
    if long.any():
        print(f"nets of at least 800 um: {long.sum()}, median ratio {np.median(ratio[long]):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
