#!/usr/bin/env python3
"""Gather the clock insertion delay of each revision's views into one table."""

import argparse
import csv
import os
import sys

from check_views import parse_liberty

CORNERS = ("slow", "typ", "fast")
KINDS = ("registers", "macros")
HEADER = ["clock", "sinks", "pins", "min_ns", "max_ns"]
TOLERANCE_NS = 0.001


def read_latency(path):
    """{(clock, kind): (pins, min, max)} from one session's file."""
    rows = {}
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != HEADER:
        raise ValueError(f"{path}: header is not '{','.join(HEADER)}'")
    for number, fields in enumerate(lines[1:], start=2):
        try:
            if len(fields) != len(HEADER):
                raise ValueError(f"{len(fields)} fields")
            clock, kind, pins, low, high = fields
            if kind not in KINDS:
                raise ValueError(f"sink kind '{kind}'")
            pins = int(pins)
            if pins > 0:
                low, high = float(low), float(high)
                if not 0 <= low <= high:
                    raise ValueError("latencies out of order")
            elif pins == 0 and low == high == "":
                low = high = None
            else:
                raise ValueError("latencies without pins")
        except ValueError as error:
            raise ValueError(f"{path}:{number}: unparsed row {','.join(fields)!r} ({error})")
        if (clock, kind) in rows:
            raise ValueError(f"{path}:{number}: {clock} {kind} listed twice")
        rows[clock, kind] = (pins, low, high)
    return rows


def clock_tree_paths(path):
    """{clock port: {min, max: rise latency}} from the model's clock tree path arcs."""
    library = parse_liberty(path).groups[0]
    found = {}
    for cell in library.groups:
        for pin in cell.groups:
            if cell.kind != "cell" or pin.kind != "pin":
                continue
            for timing in pin.groups:
                kind = timing.attributes.get("timing_type", "")
                if timing.kind != "timing" or not kind.endswith("_clock_tree_path"):
                    continue
                for table in timing.groups:
                    if table.kind == "cell_rise":
                        value = float(table.attributes["values"][0][0])
                        found.setdefault(pin.args[0], {})[kind.split("_")[0]] = value
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs=2, action="append", required=True, metavar=("NAME", "VIEWS"),
                        help="a revision's name and its views folder")
    parser.add_argument("--clocks", nargs="+", required=True, help="every clock of the functional SDC")
    parser.add_argument("--csv", required=True, help="the gathered table")
    args = parser.parse_args()

    failures = []
    table = {}
    for name, folder in args.revision:
        for corner in CORNERS:
            latency = os.path.join(folder, f"dsc_latency_{corner}.csv")
            model = os.path.join(folder, f"dsc_{corner}.lib")
            try:
                rows = read_latency(latency)
                arcs = clock_tree_paths(model)
            except (OSError, ValueError, KeyError, IndexError) as error:
                failures.append(f"{name} {corner}: {error}")
                continue
            for clock in sorted({clock for clock, _ in rows} - set(args.clocks)):
                failures.append(f"{name} {corner}: {clock} is not a clock of the SDC")
            for clock in args.clocks:
                sinks = {kind: rows.get((clock, kind)) for kind in KINDS}
                for kind, row in sinks.items():
                    if row is None:
                        failures.append(f"{name} {corner}: {clock} {kind} missing from {latency}")
                    else:
                        table[clock, kind, corner, name] = row
                if sinks["registers"] is None:
                    continue
                if sinks["registers"][0] == 0:
                    failures.append(f"{name} {corner}: {clock} reaches no register")
                    continue
                # The sinks together must span the model's clock tree path arcs.
                spans = [row for row in sinks.values() if row and row[0]]
                low = min(row[1] for row in spans)
                high = max(row[2] for row in spans)
                model_arcs = arcs.get(clock, {})
                if set(model_arcs) != {"min", "max"}:
                    failures.append(f"{name} {corner}: {model} lacks the clock tree path arcs of {clock}")
                elif abs(low - model_arcs["min"]) > TOLERANCE_NS or abs(high - model_arcs["max"]) > TOLERANCE_NS:
                    failures.append(f"{name} {corner}: {clock} spans {low} to {high} ns, "
                                    f"the model {model_arcs['min']} to {model_arcs['max']} ns")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"clock latency: {len(failures)} failures")
        return 1

    names = [name for name, _ in args.revision]
    header = ["Clock", "Sinks", "Corner"]
    for name in names:
        header += [f"{name} pins", f"{name} min (ns)", f"{name} max (ns)"]
    rows = [(clock, kind, corner) for clock in args.clocks for kind in KINDS for corner in CORNERS]

    def cells(row, digits):
        line = list(row)
        for name in names:
            pins, low, high = table[row + (name,)]
            line += [str(pins)] + (["", ""] if pins == 0 else [f"{low:.{digits}f}", f"{high:.{digits}f}"])
        return line

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "sinks", "corner"] + [f"{name}_{column}" for name in names
                                                        for column in ("pins", "min_ns", "max_ns")])
        writer.writerows(cells(row, 4) for row in rows)

    lines = [cells(row, 3) for row in rows]

    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
