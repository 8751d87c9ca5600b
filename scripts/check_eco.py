#!/usr/bin/env python3
# ===========================================================================
# check_eco.py : hold buffer area and SLVT share of a level
# ===========================================================================
"""Hold the routed DEF of each level to the B0 limits on hold buffers and SLVT.

Prints one PASS, OPEN or FAIL line a figure and exits 1 when a figure misses
its limit or cannot be measured. A miss is OPEN when signoff/pending lists
its key (b0_slvt_LEVEL or b0_hold_area_LEVEL).
"""

import argparse
import re
import sys

from check_floorplan import read_def, read_lef
from check_slack import read_pending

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


def verdict(ok, key, pending):
    if ok:
        return "PASS", True
    if key in pending:
        return "OPEN", True
    return "FAIL", False


def check_level(level, path, masters, pending):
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
    slvt_pct = 100.0 * slvt / cells
    result, slvt_ok = verdict(slvt_pct <= SLVT_LIMIT_PCT, f"b0_slvt_{level}", pending)
    print(f"{result} {level} slvt: {slvt_pct:.2f}% ({slvt} of {cells} cells), at most {SLVT_LIMIT_PCT}%")
    hold_pct = 100.0 * hold_area / cell_area
    result, hold_ok = verdict(hold_pct < HOLD_AREA_LIMIT_PCT, f"b0_hold_area_{level}", pending)
    print(f"{result} {level} hold buffers: {hold_pct:.2f}% ({hold_area:.1f} of {cell_area:.1f} um2), "
          f"under {HOLD_AREA_LIMIT_PCT}%")
    return slvt_ok and hold_ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_files", action="append", required=True, help="LEVEL=routed DEF")
    parser.add_argument("--pending", help="list of open items")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    pending = read_pending(args.pending) if args.pending else set()
    ok = True
    for item in args.def_files:
        level, _, path = item.partition("=")
        ok &= check_level(level, path, masters, pending)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
