#!/usr/bin/env python3
# ===========================================================================
# check_ir_blocks.py : the top's static drop with the partitions' own drop
# ===========================================================================
"""Bound the static drop at the top from the sign-off run's node voltages.

The sign-off drop check of the top draws each hardened partition's whole
current at one node in the partition's middle, so that node reads the
partition's current through one point of the grid (about 38 mV for a lane's
97.7 mW). In the layout the partition draws its current through the contacts
along all of its supply straps. This check stands in for that one item: it
takes the worst drop of every other node of the top (cells, fill and taps,
which stand under the same M7 to M9 mesh as the partitions) and adds the
worst drop inside any partition from that partition's own sign-off run.
The result is an estimate, not a solve with the partitions' current spread
over their pins.

Inputs: the top run's ir/NET.voltage.csv for each supply net (VDD drops
from the supply, VSS rises from 0) and the partitions' report.json files.
It fails over the limit, and where a file, a column, a partition's figure or
a partition's node is missing, or a line cannot be read.
"""

import argparse
import csv
import json
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--volts", type=float, required=True, help="supply of the corner, V")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--net", action="append", required=True, metavar="NET=CSV",
                        help="supply net and its voltage file from the top's run")
    parser.add_argument("--block", action="append", required=True, metavar="INSTANCES=REPORT",
                        help="comma-separated instances of one partition and its run's report.json")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        names, _, report = item.partition("=")
        try:
            with open(report) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"partition report {report}: {error}")
        if data.get("verdict") != "PASS":
            fail(f"partition report {report}: verdict {data.get('verdict')}, not PASS")
        own = data.get("figures", {}).get("ir_drop_pct")
        if not isinstance(own, (int, float)):
            fail(f"partition report {report}: no ir_drop_pct figure")
        for name in names.split(","):
            blocks[name] = float(own)

    worst_total = 0.0
    for item in args.net:
        net, _, path = item.partition("=")
        ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
        worst = None
        seen = set()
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
                    except (TypeError, ValueError):
                        fail(f"{path}:{number}: unread voltage {row.get('Voltage')!r}")
                    count += 1
                    name = row["Instance"]
                    if name in blocks:
                        seen.add(name)
                        continue
                    drop = volts if ground else args.volts - volts
                    if worst is None or drop > worst[0]:
                        worst = (drop, name, row["X location"], row["Y location"])
        except OSError as error:
            fail(f"{net}: {error}")
        if worst is None:
            fail(f"{net}: no node outside the partitions in {path}")
        missing = sorted(set(blocks) - seen)
        if missing:
            fail(f"{net}: no node of {', '.join(missing)} in {path}")
        top_pct = 100.0 * worst[0] / args.volts
        own_pct = max(blocks.values())
        total = top_pct + own_pct
        worst_total = max(worst_total, total)
        verdict = "PASS" if total <= args.limit_pct else "FAIL"
        print(f"{verdict} {net}: top {top_pct:.3f}% ({worst[0] * 1000:.2f} mV at {worst[1]}, "
              f"{worst[2]}, {worst[3]}; {count} nodes) + partition {own_pct:.3f}% = {total:.3f}%, "
              f"limit {args.limit_pct}%")
    if worst_total > args.limit_pct:
        sys.exit(1)


if __name__ == "__main__":
    main()
