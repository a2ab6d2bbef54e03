#!/usr/bin/env python3
"""Sizes of release 2.0's clock tree from the kit's Liberty and layer RC.

Prints, for each clock buffer and the clock gate, the input capacitance, the
drive resistance and intrinsic delay at the slow corner (from the delay table
at a 97 ps input slew), the load that keeps the output slew at 150 ps at the
typical corner, and the repeater distance on Metal3 to Metal5 at the slow
corner, L = sqrt(2 R C_in / (r c)).
"""
import os
import re
import sys

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
CELLS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16", "sg13g2_slgcp_1"]
INPUT = {"sg13g2_slgcp_1": "CLK"}
OUTPUT = {"sg13g2_slgcp_1": "GCLK"}
# Platform layer RC (setRC.tcl, kohm/um and pF/um) with Metal5's fitted capacitance
# (flow/layer_rc.tcl); sign-off scales wire capacitance by 1.12 at the slow corner.
LAYERS = {"Metal3": (1.54329e-3, 1.82832e-4), "Metal4": (6.31424e-4, 1.66454e-4),
          "Metal5": (6.84051e-4, 1.844e-4)}
SLOW_C = 1.12
SLEW_LIMIT = 0.150


def cell_text(lib, name):
    start = lib.find("cell (%s)" % name)
    if start < 0:
        sys.exit("FAIL no cell %s" % name)
    end = lib.find("\n  cell (", start + 10)
    return lib[start:end]


def table(text, kind):
    match = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);',
                      text, re.S)
    if not match:
        sys.exit("FAIL no %s table" % kind)
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def pin_cap(text, pin):
    match = re.search(r'pin\s*\(%s\)\s*\{.*?\bcapacitance\s*:\s*([\d.eE+-]+)' % pin, text, re.S)
    if not match:
        sys.exit("FAIL no capacitance for pin %s" % pin)
    return float(match.group(1))


def arc(text, output):
    start = text.find("pin (%s)" % output)
    if start < 0:
        sys.exit("FAIL no output pin %s" % output)
    return text[start:]


def load_for_slew(loads, row, limit):
    for i in range(1, len(loads)):
        if row[i] >= limit:
            return loads[i - 1] + (limit - row[i - 1]) * (loads[i] - loads[i - 1]) / (row[i] - row[i - 1])
    return loads[-1]


def main():
    slow = open(os.path.join(LIB, "sg13g2_stdcell_slow_1p08V_125C.lib")).read()
    typ = open(os.path.join(LIB, "sg13g2_stdcell_typ_1p20V_25C.lib")).read()
    print("cell            C_in fF  R slow ohm  d0 slow ps  load at 150 ps typ fF  "
          + "  ".join("L %s um" % layer for layer in LAYERS))
    for name in CELLS:
        text_slow = cell_text(slow, name)
        text_typ = cell_text(typ, name)
        c_in = pin_cap(text_slow, INPUT.get(name, "A"))
        _, loads, rows = table(arc(text_slow, OUTPUT.get(name, "X")), "cell_rise")
        resistance = (rows[1][3] - rows[1][1]) / (loads[3] - loads[1])
        intrinsic = rows[1][1] - resistance * loads[1]
        _, loads_typ, rows_typ = table(arc(text_typ, OUTPUT.get(name, "X")), "rise_transition")
        limit = load_for_slew(loads_typ, rows_typ[1], SLEW_LIMIT)
        spacing = []
        for r, c in LAYERS.values():
            spacing.append((2 * resistance * c_in / (r * c * SLOW_C)) ** 0.5)
        print("%-15s %7.1f  %10.0f  %10.0f  %21.0f  " % (name, c_in * 1e3, resistance * 1e3, intrinsic * 1e3, limit * 1e3)
              + "  ".join("%11.0f" % value for value in spacing))
    for layer, (r, c) in LAYERS.items():
        print("%s: r %.2f ohm/um, c %.3f fF/um at the slow corner" % (layer, r * 1e3, c * 1e3 * SLOW_C))


if __name__ == "__main__":
    main()
