#!/usr/bin/env python3
# ===========================================================================
# check_ir.py : the top's static drop at the partitions' pins
# ===========================================================================
"""The top's static drop, fed at the bumps, at the partitions' own pins.

Partition loads are named PARTITION__pin_N in the voltage files that
scripts/ir_top.tcl writes.
"""

import argparse
import csv
import json
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_report(path, needed):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"partition report {path}: {error}")
    figures = dict(data.get("figures", {}))
    for name in needed:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"partition report {path}: no {name} figure")

    # Drop of each rail where the run's drop check lists it, else its worst
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name", "").startswith("drop/"):
            value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
            if not value:
                fail(f"partition report {path}: unread drop item {item.get('text')!r}")
            figures[item["name"]] = float(value[1])
    return figures


def read_blocks(items, needed):
    blocks = {}
    for item in items:
        names, _, path = item.partition("=")
        figures = read_report(path, needed)
        for name in names.split(","):
            blocks[name] = figures
    return blocks


# ---------------------------------------------------------------------------
# Loads and sources
# ---------------------------------------------------------------------------

def prepare(args):
    blocks = read_blocks(args.block, ("power_mw",))
    lines = [f"partition {name} {figures['power_mw'] / 1e3:.6e}" for name, figures in sorted(blocks.items())]

    # The top's own cells, from the power run of the top
    if args.cells:
        try:
            with open(args.cells) as handle:
                rows = handle.read().splitlines()
        except OSError as error:
            fail(f"cell power: {error}")
        if not rows or rows[0].split("\t")[0] != "instance":
            fail(f"{args.cells}: no header of instance power")
        total = 0.0
        for number, row in enumerate(rows[1:], 2):
            fields = row.split("\t")
            try:
                watts = float(fields[5])
            except (IndexError, ValueError):
                fail(f"{args.cells}:{number}: unread line {row!r}")
            if fields[0] in blocks or watts <= 0:
                continue
            lines.append(f"cell {fields[0]} {watts:.6e}")
            total += watts
        print(f"top cells: {total * 1e3:.3f} mW from {args.cells}")
    else:
        lines.append(f"cells_total * {args.cells_mw / 1e3:.6e}")
        print(f"top cells: {args.cells_mw:.3f} mW, an estimate spread evenly over the logic cells")
    with open(f"{args.out}/loads.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Bump sources, one square of the strap's points each
    try:
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"sources: {error}")
    for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            fail(f"{args.sources}: no sources for {net}")
        with open(f"{args.out}/{net}.vsrc", "w") as handle:
            for layer, x, y in points:
                handle.write(f"{x:.3f},{y:.3f},{args.source_size:.3f},{volts:.3f}\n")
        print(f"{net}: {len(points)} source points")


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

def judge(args):
    blocks = read_blocks(args.block, ("ir_drop_pct",))
    pin_name = re.compile(r"^(.*)__pin_\d+$")
    failed = False
    for item in args.net:
        net, _, path = item.partition("=")
        ground = net.upper().startswith(("VSS", "GND"))
        worst_top = None
        worst_pins = {}
        count = 0
        try:
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle)
                needed = {"Instance", "X location", "Y location", "Voltage"}
                if not reader.fieldnames or not needed <= set(reader.fieldnames):
                    fail(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
                for number, row in enumerate(reader, 2):
                    try:
                        volts = float(row["Voltage"])
                        place = (float(row["X location"]), float(row["Y location"]))
                    except (TypeError, ValueError):
                        fail(f"{path}:{number}: unread line")
                    count += 1
                    drop = volts if ground else args.volts - volts
                    name = row["Instance"].replace("\\", "")
                    entry = (drop, name, place)
                    if worst_top is None or drop > worst_top[0]:
                        worst_top = entry
                    match = pin_name.match(name)
                    if match and match[1] in blocks:
                        owner = match[1]
                        if owner not in worst_pins or drop > worst_pins[owner][0]:
                            worst_pins[owner] = entry
        except OSError as error:
            fail(f"{net}: {error}")
        if worst_top is None:
            fail(f"{net}: no node in {path}")
        missing = sorted(set(blocks) - set(worst_pins))
        if missing:
            fail(f"{net}: no pin node of {', '.join(missing)} in {path}")

        # Top alone, anywhere
        top_pct = 100 * worst_top[0] / args.volts
        verdict = "PASS" if top_pct <= args.top_limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net} top: {top_pct:.3f}% ({worst_top[0] * 1e3:.2f} mV at {worst_top[1]}, "
              f"{worst_top[2][0]:.2f}, {worst_top[2][1]:.2f}; {count} nodes), limit {args.top_limit_pct}%")

        # Each partition, its pins and its own drop
        for name in sorted(worst_pins):
            drop, node, place = worst_pins[name]
            pins_pct = 100 * drop / args.volts
            own_pct = blocks[name].get(f"drop/{net}", blocks[name]["ir_drop_pct"])
            total = pins_pct + own_pct
            verdict = "PASS" if total <= args.rail_limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net} {name}: pins {pins_pct:.3f}% ({drop * 1e3:.2f} mV at {place[0]:.2f}, "
                  f"{place[1]:.2f}) + own {own_pct:.3f}% = {total:.3f}%, limit {args.rail_limit_pct}%")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)

    loads = commands.add_parser("prepare", help="write the load table and the bump sources")
    loads.add_argument("--volts", type=float, required=True, help="supply of the corner, V")
    loads.add_argument("--sources", required=True, help="sign-off settings holding power.sources")
    loads.add_argument("--source-size", type=float, default=1.0, help="side of each source square, um")
    loads.add_argument("--block", action="append", required=True, metavar="INSTANCES=REPORT",
                       help="comma-separated instances of one partition and its run's report.json")
    cells = loads.add_mutually_exclusive_group(required=True)
    cells.add_argument("--cells", help="instances.tsv of the top's power run")
    cells.add_argument("--cells-mw", type=float, help="estimate of the top's own cells, mW")
    loads.add_argument("--out", required=True, help="folder of the written files")

    verdict = commands.add_parser("judge", help="judge the voltage files")
    verdict.add_argument("--volts", type=float, required=True, help="supply of the corner, V")
    verdict.add_argument("--top-limit-pct", type=float, required=True)
    verdict.add_argument("--rail-limit-pct", type=float, required=True)
    verdict.add_argument("--net", action="append", required=True, metavar="NET=CSV")
    verdict.add_argument("--block", action="append", required=True, metavar="INSTANCES=REPORT")

    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    main()
