#!/usr/bin/env python3
"""Power figures of sign-off reports: recorded, or a revision's clock power held under a recorded one.

  check_clock_power.py --write CSV NAME=REPORT.json ...
  check_clock_power.py --report REPORT.json --record CSV --against NAME
"""
import argparse
import csv
import json
import sys

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw")


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    return report["figures"], report.get("verdict")


def write(path, sources):
    rows = []
    for source in sources:
        name, _, report = source.partition("=")
        if not report:
            sys.exit(f"FAIL  expected NAME=REPORT, got {source!r}")
        values, verdict = figures(report)
        for figure in FIGURES:
            rows.append((name, figure, f"{float(values[figure]):.3f}"))
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"{len(rows)} figures written to {path}")
    return 0


def check(report, record, against):
    try:
        values, verdict = figures(report)
        power = float(values["clock_power_mw"])
        total = float(values["power_mw"])
        recorded = {(row["name"], row["figure"]): float(row["value"]) for row in csv.DictReader(open(record))}
        before = recorded[(against, "clock_power_mw")]
        before_total = recorded[(against, "power_mw")]
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL  clock power: cannot read the figures ({error!r})")
        return 1
    status = "PASS" if power < before else "FAIL"
    print(f"{status}  clock power {power:.3f} mW of {total:.3f} mW ({report}), "
          f"against {before:.3f} mW of {before_total:.3f} mW for {against} ({record})")
    return 0 if status == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--write", metavar="CSV")
    parser.add_argument("sources", nargs="*", metavar="NAME=REPORT")
    parser.add_argument("--report")
    parser.add_argument("--record")
    parser.add_argument("--against")
    args = parser.parse_args()
    if args.write:
        return write(args.write, args.sources)
    if not (args.report and args.record and args.against):
        parser.error("give --write, or --report, --record and --against")
    return check(args.report, args.record, args.against)


if __name__ == "__main__":
    sys.exit(main())
