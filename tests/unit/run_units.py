#!/usr/bin/env python3
"""Runs the datapath unit testbenches and compares every output bit with the reference model."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import dsc_model  # noqa: E402

UNIT_DIR = Path(__file__).resolve().parent
MAX_LINES = 1 << 16
MAP_LATENCY = 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(fields):
    """fields: list of (value, bits), most significant first."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


def pick(rng, edges, bits, signed, edge_share=0.3):
    if rng.random() < edge_share:
        return rng.choice(edges)
    if signed:
        return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
    return rng.randrange(1 << bits)


# Stimuli and expected outputs

def cordic_vectors(rng, F, count):
    laterals = [-32768, -32767, -16384, -1, 0, 1, 16384, 32767, 32768]
    axials = [0, 1, 2, 3, 255, 32768, 65534, 65535]
    pairs = [(lateral, axial) for lateral in laterals for axial in axials]
    while len(pairs) < count:
        pairs.append((rng.randrange(-32768, 32769), pick(rng, axials, 16, False)))
    lines = []
    expected = {}
    for lateral, axial in pairs:
        if rng.random() < 0.05:
            lines.append(pack([(0, 1), (0, 17), (0, 16)]))
        expected[len(lines)] = dsc_model.cordic(lateral, axial, F)
        lines.append(pack([(1, 1), (lateral, 17), (axial, 16)]))
    return lines, expected


def cordic_parse(fields, F):
    return int(fields[0], 16), to_signed(int(fields[1], 16), 18)


def map_vectors(rng, F, count):
    s16 = [-32768, -32767, -1, 0, 1, 32767]
    s18 = [-131072, -131071, -1, 0, 1, 131071]
    u20 = [0, 1, (1 << 19) - 1, 1 << 19, (1 << 20) - 1]
    recips = [0, 1, 2, 0x7FFF, 0x8000, 0xAAAA, 0x5555, 0xFFFE, 0xFFFF]
    lines = []
    expected = {}
    while len(expected) < count:
        config = (pick(rng, s16, 16, True, 0.4), pick(rng, recips, 16, False, 0.4),
                  pick(rng, s18, 18, True, 0.4), pick(rng, recips, 16, False, 0.4),
                  pick(rng, u20, 20, False, 0.4), pick(rng, recips, 16, False, 0.4))
        slice_origin, slice_recip, angle_origin, angle_recip, range_origin, range_recip = config
        config_fields = [(slice_origin, 16), (slice_recip, 16), (angle_origin, 18), (angle_recip, 16),
                         (range_origin, 20), (range_recip, 16)]
        for _ in range(rng.randrange(1, 48)):
            slice_pos = pick(rng, s16, 16, True)
            rho = pick(rng, u20, 20, False)
            theta = pick(rng, s18, 18, True)
            s = dsc_model.scale_slice(slice_pos, slice_origin, slice_recip, F)
            a = dsc_model.scale_angle(theta, angle_origin, angle_recip, F)
            r = dsc_model.scale_range(rho, range_origin, range_recip, F)
            expected[len(lines)] = dsc_model.split(s, F) + dsc_model.split(a, F) + dsc_model.split(r, F)
            lines.append(pack([(1, 1), (slice_pos, 16), (rho, 20), (theta, 18)] + config_fields))
        # The configuration holds until the last coordinate has left.
        for _ in range(MAP_LATENCY):
            lines.append(pack([(0, 1), (0, 16), (0, 20), (0, 18)] + config_fields))
    return lines, expected


def map_parse(fields, F):
    return (to_signed(int(fields[0], 16), 17), int(fields[1], 16),
            to_signed(int(fields[2], 16), 11), int(fields[3], 16),
            to_signed(int(fields[4], 16), 17), int(fields[5], 16))


def interp_vectors(rng, F, count):
    top = (1 << F) - 1
    fractions = [0, 1, 1 << (F - 1), top - 1, top]
    tap_sets = [[0] * 8, [0xFFFF] * 8, [0, 0xFFFF] * 4, [0xFFFF, 0] * 4,
                [0x0FFF, 0xF000] * 4, [0xF000, 0x0FFF] * 4, [0, 0, 0xFFFF, 0xFFFF] * 2,
                [0] * 4 + [0xFFFF] * 4, [0xFFFF] * 4 + [0] * 4]
    cases = [(taps, fs, fa, fr) for taps in tap_sets for fs in fractions for fa in fractions
             for fr in fractions[::2]]
    while len(cases) < count:
        taps = [pick(rng, [0, 0xFFFF, 0x0FFF, 0xF000], 16, False, 0.2) for _ in range(8)]
        cases.append((taps, pick(rng, fractions, F, False), pick(rng, fractions, F, False),
                      pick(rng, fractions, F, False)))
    lines = []
    expected = {}
    for taps, fs, fa, fr in cases:
        if rng.random() < 0.05:
            lines.append(0)
        expected[len(lines)] = dsc_model.interpolate(taps, fs, fa, fr, F)
        fields = [(1, 1)] + [(tap, 16) for tap in reversed(taps)] + [(fs, F), (fa, F), (fr, F)]
        lines.append(pack(fields))
    return lines, expected


def interp_parse(fields, F):
    return int(fields[0], 16), int(fields[1], 16)


def blend_vectors(rng, F, count):
    amplitudes = [(0, 0), (4095, 4095), (0, 4095), (4095, 0), (1, 4094), (2048, 2047)]
    cases = []
    for coherence_a in range(16):
        for coherence_b in range(16):
            for in_field in range(4):
                for amplitude_a, amplitude_b in amplitudes + [(rng.randrange(4096), rng.randrange(4096))]:
                    cases.append((amplitude_a, coherence_a, in_field >> 1, amplitude_b, coherence_b, in_field & 1))
    while len(cases) < count:
        cases.append((rng.randrange(4096), rng.randrange(16), rng.randrange(2),
                      rng.randrange(4096), rng.randrange(16), rng.randrange(2)))
    lines = []
    expected = {}
    for amplitude_a, coherence_a, in_a, amplitude_b, coherence_b, in_b in cases:
        if rng.random() < 0.05:
            lines.append(0)
        expected[len(lines)] = (dsc_model.blend(amplitude_a, coherence_a, in_a, amplitude_b, coherence_b, in_b),)
        lines.append(pack([(1, 1), (amplitude_a, 12), (coherence_a, 4), (in_a, 1),
                           (amplitude_b, 12), (coherence_b, 4), (in_b, 1)]))
    return lines, expected


def blend_parse(fields, F):
    return (int(fields[0], 16),)


UNITS = {
    "cordic": ("dsc_cordic", cordic_vectors, cordic_parse),
    "map": ("dsc_map", map_vectors, map_parse),
    "interp": ("dsc_interp", interp_vectors, interp_parse),
    "blend": ("dsc_blend", blend_vectors, blend_parse),
}


# Build, run and compare

def run_unit(name, F, count, seed, rtl_dir, work_dir):
    module, make_vectors, parse = UNITS[name]
    rng = random.Random(f"{seed}-{name}-{F}")
    lines, expected = make_vectors(rng, F, count)
    if len(lines) > MAX_LINES:
        raise SystemExit(f"{name}: {len(lines)} lines exceed the bench memory")

    run_dir = work_dir / f"{name}_F{F}"
    run_dir.mkdir(parents=True, exist_ok=True)
    stimulus = run_dir / "stimulus.hex"
    output = run_dir / "output.txt"
    stimulus.write_text("".join(f"{line:x}\n" for line in lines))
    if output.exists():
        output.unlink()

    top = f"{name}_tb"
    build = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", top,
        "--Mdir", str(run_dir / "obj"), "-o", top,
        str(rtl_dir / "dsc_pkg.sv"), str(rtl_dir / f"{module}.sv"), str(UNIT_DIR / f"{top}.sv"),
    ]
    if name != "blend":
        build.append(f"-GF={F}")
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return False, f"{name} F={F}: build failed"

    run = [str(run_dir / "obj" / top), f"+count={len(lines)}", f"+stimulus={stimulus}", f"+output={output}"]
    result = subprocess.run(run, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not output.exists():
        print(result.stdout[-3000:], result.stderr[-3000:])
        return False, f"{name} F={F}: simulation failed"

    seen = {}
    bench_errors = None
    for text in output.read_text().splitlines():
        fields = text.split()
        if fields[0] == "errors":
            bench_errors = int(fields[1])
            continue
        seen[int(fields[0])] = parse(fields[1:], F)

    mismatches = []
    for index, want in expected.items():
        got = seen.get(index)
        if got != tuple(want):
            mismatches.append((index, want, got))
    extra = set(seen) - set(expected)

    problems = []
    if bench_errors is None:
        problems.append("no error count from the bench")
    elif bench_errors:
        problems.append(f"{bench_errors} latency or reset errors")
    if mismatches:
        problems.append(f"{len(mismatches)} mismatches, first {mismatches[:3]}")
    if extra:
        problems.append(f"{len(extra)} outputs without a valid input")
    verdict = f"{name} F={F}: {len(expected)} vectors, " + ("; ".join(problems) if problems else "bit-exact")
    return not problems, verdict


def check_bounds(rtl_dir, work_dir):
    """Sweeps every CORDIC input and compares the Y widths with the table in the RTL."""
    work_dir.mkdir(parents=True, exist_ok=True)
    binary = work_dir / "cordic_bounds"
    subprocess.run(["cc", "-O2", "-pthread", "-o", str(binary), str(UNIT_DIR / "cordic_bounds.c")], check=True)
    result = subprocess.run([str(binary)], capture_output=True, text=True, check=True)
    swept = {}
    for text in result.stdout.splitlines():
        match = re.match(r"y (\d+) width (\d+)", text)
        if match:
            swept[int(match.group(1))] = int(match.group(2))
        match = re.match(r"x width (\d+)", text)
        if match:
            x_width = int(match.group(1))

    source = (rtl_dir / "dsc_cordic.sv").read_text()
    body = re.search(r"function automatic int y_width.*?endfunction", source, re.S).group(0)
    table = {}
    default = None
    for labels, width in re.findall(r"^\s*([\d, ]+|default):\s*return (\d+);", body, re.M):
        if labels == "default":
            default = int(width)
        else:
            for label in labels.split(","):
                table[int(label)] = int(width)
    wrong = [n for n in swept if n >= 1 and table.get(n, default) < swept[n]]
    loose = [n for n in swept if n >= 1 and table.get(n, default) > swept[n]]
    ok = not wrong and len(swept) == 18 and x_width <= 19
    print(f"cordic bounds: swept widths {swept}, X {x_width} bits; "
          f"too narrow in RTL at {wrong}, wider than needed at {loose}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", help=f"any of {', '.join(UNITS)} (default all)")
    parser.add_argument("--count", type=int, default=5000, help="vectors per run (at least)")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit")
    parser.add_argument("--bounds", action="store_true", help="also sweep all CORDIC inputs (several minutes)")
    args = parser.parse_args()

    units = args.units or list(UNITS)
    unknown = [name for name in units if name not in UNITS]
    if unknown:
        parser.error(f"unknown unit {unknown}")

    passed = True
    for name in units:
        for F in ((6, 8, 10) if name != "blend" else (8,)):
            ok, verdict = run_unit(name, F, args.count, args.seed, args.rtl.resolve(), args.work.resolve())
            print(verdict, flush=True)
            passed &= ok
    if args.bounds:
        passed &= check_bounds(args.rtl.resolve(), args.work.resolve())
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
