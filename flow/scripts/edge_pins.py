#!/usr/bin/env python3
# ===========================================================================
# edge_pins.py : a partition's abstract with its own wires on its edge pins
# ===========================================================================
"""Rewrite a partition's abstract LEF so that each edge pin carries the
partition's own wires and vias that join it near the edge.

The abstract writer draws a pin's shape as the pin and its wires as an
obstruction of no net, the pin's own shape included. The top's router and
the routing checker then take the partition's wire on a pin for a foreign
shape (end-of-line keep-out markers where the top's wire ends on the pin),
and no cut layer is written at all, so the top's router may drop a via on
the pin beside the partition's own via there (cut spacing in the merged
GDS). Here every such shape joins its pin's port, cuts too, and the
obstruction rectangles that those shapes cover are dropped.

A wire that joins a pin may run on past the band, under the obstruction
that closes the partition's inside. Only its part inside the band joins the
pin, and a cut only if it lies wholly inside: a pin shape under that
obstruction lets the top's router put a via there, which the routing
checker reads as a short against the obstruction. An obstruction rectangle
inside the band that overlaps one pin's shape on its layer is that pin's
own metal, since the partition is free of shorts, and joins the pin too.

Input: the written LEF and a table of shapes (pin, layer, x1, y1, x2, y2 in
database units) from the partition's routed database. Output: the new LEF.
The counts go to standard output; a shape that overlaps an obstruction that
it does not cover is reported, and the script fails if a pin named in the
table is missing from the LEF.
"""

import argparse
import collections
import sys

GRID = 2000  # bucket size in database units


def parse_shapes(path):
    shapes = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected six fields, got {line.strip()!r}")
            pin, layer = fields[0], fields[1]
            shapes[pin].append((layer, *map(int, fields[2:])))
    return shapes


def macro_size(lines, dbu):
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
            return int(round(float(fields[1]) * dbu)), int(round(float(fields[3].rstrip(";")) * dbu))
    sys.exit("edge_pins: the LEF has no SIZE line")


def clip_to_band(rect, width, height, band):
    """Parts of rect within band of the outline's edges: the four strips
    along the edges, which do not overlap."""
    layer, x1, y1, x2, y2 = rect
    strips = [(0, 0, band, height), (width - band, 0, width, height),
              (band, 0, width - band, band), (band, height - band, width - band, height)]
    parts = []
    for a1, b1, a2, b2 in strips:
        c1, d1, c2, d2 = max(x1, a1), max(y1, b1), min(x2, a2), min(y2, b2)
        if c1 < c2 and d1 < d2:
            parts.append((layer, c1, d1, c2, d2))
    if layer.startswith("V"):
        return [rect] if parts == [rect] else []
    return parts


def obstructions_in(lines, dbu):
    """Obstruction rectangles in the order of the LEF, numbered from 1."""
    rects = []
    in_obs = False
    layer = None
    for line in lines:
        fields = line.split()
        key = fields[0] if fields else ""
        if key == "OBS":
            in_obs = True
        elif in_obs and key == "END":
            in_obs = False
        elif in_obs and key == "LAYER":
            layer = fields[1]
        elif in_obs and key == "RECT":
            rects.append((layer, *[int(round(float(v) * dbu)) for v in fields[1:5]]))
    return rects


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def buckets(rect):
    _, x1, y1, x2, y2 = rect
    for bx in range(x1 // GRID, x2 // GRID + 1):
        for by in range(y1 // GRID, y2 // GRID + 1):
            yield bx, by


def covered(rect, candidates):
    """True if the union of candidates covers rect (all on one layer)."""
    _, x1, y1, x2, y2 = rect
    xs = {x1, x2}
    ys = {y1, y2}
    for _, a1, b1, a2, b2 in candidates:
        xs.update(v for v in (a1, a2) if x1 < v < x2)
        ys.update(v for v in (b1, b2) if y1 < v < y2)
    xs = sorted(xs)
    ys = sorted(ys)
    for i in range(len(xs) - 1):
        cx = (xs[i] + xs[i + 1]) / 2
        for j in range(len(ys) - 1):
            cy = (ys[j] + ys[j + 1]) / 2
            if not any(a1 <= cx <= a2 and b1 <= cy <= b2 for _, a1, b1, a2, b2 in candidates):
                return False
    return True


def to_um(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("lef")
    parser.add_argument("shapes")
    parser.add_argument("out")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--band", type=float, default=2.0, help="width of the open band along the edge, um")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.readlines()
    width, height = macro_size(lines, args.dbu)
    band = int(round(args.band * args.dbu))
    shapes = parse_shapes(args.shapes)
    clipped = 0
    for pin, pin_shapes in shapes.items():
        kept = []
        for rect in pin_shapes:
            parts = clip_to_band(rect, width, height, band)
            if parts != [rect]:
                clipped += 1
            kept.extend(parts)
        shapes[pin] = kept
    index = collections.defaultdict(list)
    for pin, pin_shapes in shapes.items():
        for rect in pin_shapes:
            for bucket in buckets(rect):
                index[(rect[0], *bucket)].append((pin, rect))

    # Obstructions inside the band that overlap the shapes of exactly one pin
    joined = {}
    for number, rect in enumerate(obstructions_in(lines, args.dbu), 1):
        if clip_to_band(rect, width, height, band) != [rect]:
            continue
        owners = set()
        for bucket in buckets(rect):
            owners.update(pin for pin, other in index.get((rect[0], *bucket), ()) if overlaps(rect, other))
        if len(owners) == 1:
            joined[number] = (owners.pop(), rect)
    for pin, rect in joined.values():
        shapes[pin].append(rect)

    out = []
    seen_pins = set()
    pin = None
    in_port = False
    in_obs = False
    layer = None
    dropped = kept_overlap = obs_rects = 0
    for line in lines:
        fields = line.split()
        key = fields[0] if fields else ""
        if key == "PIN" and len(fields) == 2:
            pin = fields[1]
        elif pin is not None and key == "PORT":
            in_port = True
        elif in_port and key == "END" and len(fields) == 1:
            for layer_name, x1, y1, x2, y2 in shapes.get(pin, []):
                out.append(f"      LAYER {layer_name} ;\n")
                out.append(f"        RECT  {to_um(x1, args.dbu)} {to_um(y1, args.dbu)} "
                           f"{to_um(x2, args.dbu)} {to_um(y2, args.dbu)} ;\n")
            if pin in shapes:
                seen_pins.add(pin)
            in_port = False
        elif pin is not None and key == "END" and len(fields) == 2 and fields[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif in_obs and key == "END":
            in_obs = False
        elif in_obs and key == "LAYER":
            layer = fields[1]
        elif in_obs and key == "RECT":
            obs_rects += 1
            if obs_rects in joined:
                continue
            values = [int(round(float(v) * args.dbu)) for v in fields[1:5]]
            rect = (layer, *values)
            candidates = set()
            for bucket in buckets(rect):
                candidates.update(other for _, other in index.get((layer, *bucket), ()))
            candidates = [c for c in candidates
                          if c[1] <= rect[3] and rect[1] <= c[3] and c[2] <= rect[4] and rect[2] <= c[4]]
            if candidates and covered(rect, candidates):
                dropped += 1
                continue
            if any(overlaps(rect, c) for c in candidates):
                kept_overlap += 1
        out.append(line)

    missing = sorted(set(shapes) - seen_pins)
    if missing:
        sys.exit(f"edge_pins: {len(missing)} pins of the table are not in the LEF, first {missing[0]}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    added = sum(len(v) for v in shapes.values()) - len(joined)
    print(f"edge_pins: {added} shapes added to {len(shapes)} pins; "
          f"{len(joined)} obstruction rectangles in the band that overlap them joined them; "
          f"{dropped} of {obs_rects} dropped as covered by them; "
          f"{kept_overlap} kept that overlap them in part; "
          f"{clipped} shapes cut back to the {args.band:g} um band")


if __name__ == "__main__":
    main()
