#!/usr/bin/env python3
# ===========================================================================
# check_eco.py : hold buffer area and SLVT share of a level
# ===========================================================================
"""Hold the routed DEF of each level to the B0 limits on hold buffers and SLVT.

Prints one PASS or FAIL line a figure and exits 1 when a figure misses its
limit or cannot be measured.
"""

import argparse
import re
import sys

from check_floorplan import read_def, read_lef

# ---------------------------------------------------------------------------
# Limits of the specification
# ---------------------------------------------------------------------------

HOLD_AREA_LIMIT_PCT = 7.0
SLVT_LIMIT_PCT = 35.0

# Hold repair names its buffers hold<N>, at A0 and at B0 alike.
HOLD_CELL = re.compile(r"^hold\d+$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


def figures(design, masters):
    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_area = 0.0
    unknown = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if not master["class"].startswith("CORE") or master["class"] in PHYSICAL_CLASSES:
            continue
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = master["size"]
        cells += 1
        cell_area += width * height
        if SLVT_CELL.search(component["master"]):
            slvt += 1
        if HOLD_CELL.match(name):
            hold_area += width * height
    return cells, slvt, cell_area, hold_area, unknown


def check_level(level, path, masters):
    try:
        design = read_def(path)
    except (OSError, AttributeError) as error:
        print(f"FAIL {level}: DEF {path} can't be read ({error})")
        return False
    cells, slvt, cell_area, hold_area, unknown = figures(design, masters)
    if unknown:
        print(f"FAIL {level}: no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return False
    if cells == 0:
        print(f"FAIL {level}: no standard cells in {path}")
        return False
    ok = True
    slvt_pct = 100.0 * slvt / cells
    result = "PASS" if slvt_pct <= SLVT_LIMIT_PCT else "FAIL"
    ok &= result == "PASS"
    print(f"{result} {level} slvt: {slvt_pct:.2f}% ({slvt} of {cells} cells), at most {SLVT_LIMIT_PCT}%")
    hold_pct = 100.0 * hold_area / cell_area
    result = "PASS" if hold_pct < HOLD_AREA_LIMIT_PCT else "FAIL"
    ok &= result == "PASS"
    print(f"{result} {level} hold buffers: {hold_pct:.2f}% ({hold_area:.1f} of {cell_area:.1f} um2), "
          f"under {HOLD_AREA_LIMIT_PCT}%")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_files", action="append", required=True, help="LEVEL=routed DEF")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    ok = True
    for item in args.def_files:
        level, _, path = item.partition("=")
        ok &= check_level(level, path, masters)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
