#!/usr/bin/env python3
# ===========================================================================
# cut_spacing.py : V6 cut pairs closer than the kit deck allows
# ===========================================================================
"""List the pairs of V6 cuts in a routed DEF whose edges stand closer than
the kit's DRC deck allows (rule V6.S.1-2-3, 45 nm). The router's technology
file allows 34 nm, so it can leave such a pair, most often as a short M7 jog
between two vias of one net.

Prints one line a pair (edge distance in nm, the two cut centres in um and
the two nets) and the count. With --check it exits 1 when any pair is
found, and 2 when the DEF cannot be read.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

SPACING_UM = 0.045
BUCKET = 500


def v6_vias(text):
    """Cut rectangles of VIA67 and of the DEF's generated V6 vias, in DEF units."""
    vias = {"VIA67": [(-16, -16, 16, 16)]}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            if "+ CUTSIZE" not in body or " V6 " not in body:
                continue
            width, height = (int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups())
            step_x, step_y = (int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups())
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)", body)
            shift_x, shift_y = (int(offset.group(5)), int(offset.group(6))) if offset else (0, 0)
            total_x = columns * width + (columns - 1) * step_x
            total_y = rows * height + (rows - 1) * step_y
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x = -total_x // 2 + column * (width + step_x) + shift_x
                    y = -total_y // 2 + row * (height + step_y) + shift_y
                    cuts.append((x, y, x + width, y + height))
            vias[name] = cuts
    return vias


def cuts_of(text, vias):
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        raise ValueError("no NETS section")
    found = []
    for block in re.split(r"\n\s*- ", nets.group(1))[1:]:
        name = block.split()[0]
        for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", block)[1:]:
            tokens = path.replace("(", " ( ").replace(")", " ) ").split()
            point = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("RECT", "VIRTUAL"):
                    index = tokens.index(")", index) + 1
                    continue
                if token == "MASK":
                    index += 2
                    continue
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                    index = tokens.index(")", index) + 1
                    continue
                if token in vias and point is not None:
                    for cut in vias[token]:
                        found.append((point[0] + cut[0], point[1] + cut[1], point[0] + cut[2], point[1] + cut[3], name))
                index += 1
    return found


def close_pairs(cuts, limit):
    buckets = defaultdict(list)
    for index, cut in enumerate(cuts):
        buckets[(cut[0] // BUCKET, cut[1] // BUCKET)].append(index)
    pairs = []
    for index, cut in enumerate(cuts):
        column, row = cut[0] // BUCKET, cut[1] // BUCKET
        for near_column in (column - 1, column, column + 1):
            for near_row in (row - 1, row, row + 1):
                for other in buckets.get((near_column, near_row), []):
                    if other <= index:
                        continue
                    second = cuts[other]
                    gap_x = max(second[0] - cut[2], cut[0] - second[2], 0)
                    gap_y = max(second[1] - cut[3], cut[1] - second[3], 0)
                    if gap_x == 0 and gap_y == 0:
                        continue
                    distance = math.hypot(gap_x, gap_y)
                    if distance < limit:
                        pairs.append((distance, cut, second))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="routed design")
    parser.add_argument("--check", action="store_true", help="exit 1 when a pair is found")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        cuts = cuts_of(text, v6_vias(text))
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL cut spacing: {args.def_file} could not be read: {error!r}")
        sys.exit(2)
    pairs = close_pairs(cuts, SPACING_UM * units)
    for distance, first, second in pairs:
        centre = lambda cut: f"{(cut[0] + cut[2]) / 2 / units:.3f} {(cut[1] + cut[3]) / 2 / units:.3f}"
        print(f"pair {distance * 1000 / units:.0f} {centre(first)} {centre(second)} {first[4]} {second[4]}")
    verdict = "PASS" if not pairs else "FAIL"
    print(f"{verdict} cut spacing: {len(cuts)} V6 cuts, {len(pairs)} pairs under {SPACING_UM * 1000:.0f} nm")
    sys.exit(1 if pairs and args.check else 0)


if __name__ == "__main__":
    main()
