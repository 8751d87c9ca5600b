#!/usr/bin/env python3
# ===========================================================================
# check_levels.py : flat timing and cross-level figures against targets
# ===========================================================================
"""Judge the flat timing sessions and the figures that span the levels.

Prints one PASS, OPEN or FAIL line a figure, writes a table, and exits 1
when a figure misses its target, or cannot be measured, and signoff/pending
does not list its key.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import FLOW_CELL, ROW_HEIGHT, component_box, read_def, read_lef
from check_slack import read_pending

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------

START_UTILIZATION = {"vlane": 62.0, "vseq": 66.0}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 35.0
TRANSITION_LIMIT_PS = {"data": 100.0, "clock": 60.0}
# The B0 stepping lowers the data transition limit; its pending keys start
# with "b0_".
B0_TRANSITION_DATA_PS = 80.0
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0
INSTANCES = {"vlane": 4, "vseq": 1, "vector_unit": 1}
TOP_LEVEL = "vector_unit"

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


class Verdict:
    prefix = ""

    def __init__(self, pending):
        self.pending = pending
        self.rows = []
        self.failed = 0

    def judge(self, key, label, value, target, ok):
        key = self.prefix + key
        if ok:
            result = "PASS"
        elif key in self.pending:
            result = "OPEN"
        else:
            result = "FAIL"
            self.failed += 1
        listed = f" (listed as {key})" if result == "OPEN" else f", not listed as {key}" if result == "FAIL" else ""
        print(f"{result} {label}: {value}, target {target}{listed}")
        self.rows.append((label, value, target, result))

    def write(self, path, heading):
        widths = [max(len(str(row[i])) for row in [heading] + self.rows) for i in range(4)]
        lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                 for row in [heading] + self.rows]
        lines.insert(1, "  ".join("-" * width for width in widths))
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Flat timing sessions
# ---------------------------------------------------------------------------

def read_summary(path):
    """Keys of a session summary; parasitics and clock periods repeat."""
    summary = {"parasitics": [], "clock_period_ps": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key == "parasitics" and len(values) == 4:
                summary["parasitics"].append(values)
            elif key == "clock_period_ps" and len(values) == 2:
                summary["clock_period_ps"][values[0]] = float(values[1])
            elif key in ("corner", "mode", "clocks") and len(values) == 1:
                summary[key] = values[0]
            elif key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                         "unannotated_drivers", "port_registers", "slew_violators") and len(values) == 1:
                summary[key] = float(values[0])
            elif key in ("transition_data_ps", "transition_clock_ps") and 1 <= len(values) <= 2:
                summary[key] = values
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for key in ("corner", "mode", "clocks", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        if key not in summary:
            raise ValueError(f"{path}: no {key}")
    if not summary["parasitics"]:
        raise ValueError(f"{path}: no parasitics lines")
    return summary


def parasitics_label(summary):
    kinds = sorted({kind for _, kind, _, _ in summary["parasitics"]})
    return kinds[0] if len(kinds) == 1 else "mixed"


def check_timing(args):
    verdict = Verdict(read_pending(args.pending))
    heading = ("Corner", "Mode", "Clocks", "Parasitics", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS")
    table = [heading]
    worst = {"setup": None, "hold": None}
    missing = []
    for path in args.summaries:
        try:
            summary = read_summary(path)
        except (OSError, ValueError) as error:
            missing.append(str(error))
            continue
        table.append((summary["corner"], summary["mode"], summary["clocks"], parasitics_label(summary),
                      *(f"{summary[key]:.1f}" for key in ("setup_wns_ps", "setup_tns_ps",
                                                          "hold_wns_ps", "hold_tns_ps"))))
        print(f"INFO {summary['corner']} {summary['mode']}: clocks {summary['clocks']}, parasitics "
              + ", ".join(f"{level} {kind}" for level, kind, _, _ in summary["parasitics"]))
        for side in worst:
            slack = summary[f"{side}_wns_ps"]
            if worst[side] is None or slack < worst[side][0]:
                worst[side] = (slack, summary[f"{side}_tns_ps"], f"{summary['corner']} {summary['mode']}")

    for problem in missing:
        verdict.judge("flat_timing", "flat timing", f"not measured ({problem})", "every corner and mode", False)
    for side, found in worst.items():
        if found is None:
            continue
        slack, total, where = found
        verdict.judge(f"flat_{side}", f"flat {side}", f"WNS {slack:+.1f} ps, TNS {total:.1f} ps ({where})",
                      "WNS >= 0", slack >= 0)

    widths = [max(len(row[i]) for row in table) for i in range(len(heading))]
    lines = ["  ".join(cell.rjust(width) if index > 3 else cell.ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    print("\n".join(lines))
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if verdict.failed else 0


# ---------------------------------------------------------------------------
# Placed levels
# ---------------------------------------------------------------------------

def core_area(design):
    rows = design["rows"]
    if not rows:
        die = design["die"]
        return (die[2] - die[0]) * (die[3] - die[1])
    width = max(row[2] for row in rows) - min(row[0] for row in rows)
    height = max(row[1] for row in rows) + ROW_HEIGHT - min(row[1] for row in rows)
    return width * height


def start_utilization(design, masters):
    """Synthesized cells and macros over the core, as at the start of placement."""
    area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not FLOW_CELL.match(name):
            width, height = master["size"]
            area += width * height
    return 100 * area / core_area(design)


def vt_counts(design, masters):
    counts = {}
    for component in design["components"].values():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or master["class"] in PHYSICAL_CLASSES:
            continue
        match = VT_SUFFIX.search(component["master"])
        flavour = match.group(1) if match else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def channels(design, masters):
    """Gaps between neighbouring partitions that face each other."""
    boxes = {name: component_box(component, masters) for name, component in design["components"].items()
             if masters[component["master"]]["class"].startswith("BLOCK")}
    found = []
    for name, box in boxes.items():
        for axis in (0, 1):
            across = 1 - axis
            facing = [(other, box_b) for other, box_b in boxes.items() if other != name
                      and min(box[across + 2], box_b[across + 2]) - max(box[across], box_b[across]) > 0
                      and box_b[axis] >= box[axis + 2] - 1e-6]
            if facing:
                other, nearest = min(facing, key=lambda item: item[1][axis])
                found.append((f"{name}/{other}", nearest[axis] - box[axis + 2]))
    return found


def check_placed(verdict, args):
    masters = read_lef(args.lef)
    paths = dict(item.split("=", 1) for item in args.def_files)
    designs = {level: read_def(path) for level, path in paths.items()}
    for level, design in designs.items():
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            raise ValueError(f"{paths[level]}: no LEF for {', '.join(missing[:3])}")

    # Utilization at the start is read from the placement, before the clock
    # tree and repairs add cells that the flow's names do not all mark.
    starts = dict(item.split("=", 1) for item in args.start_def)
    for level, target in START_UTILIZATION.items():
        start = designs[level] if starts[level] == paths[level] else read_def(starts[level])
        value = start_utilization(start, masters)
        verdict.judge(f"levels_utilization_{level}", f"utilization {level}", f"{value:.1f}%",
                      f"{target:.0f} +- {UTILIZATION_TOLERANCE:.0f}%", abs(value - target) <= UTILIZATION_TOLERANCE)

    gaps = channels(designs["vector_unit"], masters)
    if not gaps:
        verdict.judge("levels_channels", "channel", "no partitions face each other", f"<= {CHANNEL_LIMIT_UM} um", False)
    for pair, gap in sorted(gaps):
        verdict.judge("levels_channels", f"channel {pair}", f"{gap:.2f} um", f"0 to {CHANNEL_LIMIT_UM:.0f} um",
                      0 <= gap <= CHANNEL_LIMIT_UM)

    total = {}
    for level, design in designs.items():
        counts = vt_counts(design, masters)
        cells = sum(counts.values())
        share = 100 * counts.get("SL", 0) / cells if cells else 0.0
        verdict.judge(f"levels_slvt_{level}", f"slvt {level}", f"{share:.1f}% of {cells} cells",
                      f"<= {SLVT_LIMIT_PCT:.0f}%", cells > 0 and share <= SLVT_LIMIT_PCT)
        for flavour, count in counts.items():
            total[flavour] = total.get(flavour, 0) + count * INSTANCES[level]
    cells = sum(total.values())
    share = 100 * total.get("SL", 0) / cells if cells else 0.0
    verdict.judge("levels_slvt_all", "slvt all", f"{share:.1f}% of {cells} cells, lanes counted four times",
                  f"<= {SLVT_LIMIT_PCT:.0f}%", cells > 0 and share <= SLVT_LIMIT_PCT)


# ---------------------------------------------------------------------------
# Flat figures: port register skew and transitions
# ---------------------------------------------------------------------------

def read_registers(path):
    registers = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            level, holder, clock, arrival, name = words
            registers.append((level, holder, clock, None if arrival == "ideal" else float(arrival), name))
    return registers


def read_offsets(path):
    """Register name patterns of the top that its sign-off settings list as
    clocked apart for pin timing ([[timing.offset]])."""
    if path is None:
        return []
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    patterns = []
    for entry in settings.get("timing", {}).get("offset", []):
        names = entry["name"]
        patterns.extend([names] if isinstance(names, str) else names)
    return patterns


def check_port_skew(verdict, corner, folder, offsets=()):
    key = "levels_port_skew"
    try:
        summary = read_summary(Path(folder) / "summary.txt")
        registers = read_registers(Path(folder) / "port_registers.txt")
    except (OSError, ValueError) as error:
        verdict.judge(key, f"port skew {corner}", f"not measured ({error})", "flat timing of the corner", False)
        return
    if not registers:
        verdict.judge(key, f"port skew {corner}", "no registers on port paths", "registers at every level", False)
        return
    if summary["clocks"] != "propagated" or any(register[3] is None for register in registers):
        verdict.judge(key, f"port skew {corner}", f"not measured, {summary['clocks']} clocks before the clock tree",
                      "propagated clocks", False)
        return
    for clock in sorted({register[2] for register in registers}):
        members = [register for register in registers if register[2] == clock]
        mean = sum(register[3] for register in members) / len(members)
        period = summary["clock_period_ps"][clock]
        limit = max(PORT_SKEW_SHARE * period, PORT_SKEW_FLOOR_PS)
        for level in sorted({register[0] for register in members}):
            inside = [register for register in members if register[0] == level]
            apart = [register for register in inside
                     if level == TOP_LEVEL and any(fnmatch.fnmatchcase(register[4], name) for name in offsets)]
            if apart:
                lowest = min(register[3] - mean for register in apart)
                highest = max(register[3] - mean for register in apart)
                print(f"INFO port skew {corner} {clock} {level}: {len(apart)} registers clocked apart for pin timing, "
                      f"{lowest:+.1f} to {highest:+.1f} ps from the mean, not held to it")
                inside = [register for register in inside if register not in apart]
            if not inside:
                continue
            own_mean = sum(register[3] for register in inside) / len(inside)
            far = max(inside, key=lambda register: abs(register[3] - mean))
            verdict.judge(key, f"port skew {corner} {clock} {level}",
                          f"{len(inside)} registers, insertion {own_mean:.1f} ps against {mean:.1f} ps, "
                          f"farthest {far[3] - mean:+.1f} ps at {far[4]}",
                          f"within {limit:.1f} ps of the mean", abs(far[3] - mean) <= limit)


def check_transitions(verdict, folder):
    try:
        summary = read_summary(Path(folder) / "summary.txt")
        figures = {kind: summary[f"transition_{kind}_ps"] for kind in TRANSITION_LIMIT_PS}
    except (OSError, ValueError, KeyError) as error:
        for kind, limit in TRANSITION_LIMIT_PS.items():
            verdict.judge(f"levels_transition_{kind}", f"transition {kind}", f"not measured ({error})",
                          f"<= {limit:.0f} ps", False)
        return
    for kind, limit in TRANSITION_LIMIT_PS.items():
        values = figures[kind]
        if values[0] == "ideal":
            verdict.judge(f"levels_transition_{kind}", f"transition {kind}",
                          "not measured, ideal clocks before the clock tree", f"<= {limit:.0f} ps", False)
            continue
        slew = float(values[0])
        verdict.judge(f"levels_transition_{kind}", f"transition {kind}", f"{slew:.1f} ps at {values[1]}",
                      f"<= {limit:.0f} ps", slew <= limit)
    if "slew_violators" in summary:
        print(f"INFO {summary['slew_violators']:.0f} pins over the constraints' slew limits at the slow corner")


def check_levels(args):
    verdict = Verdict(read_pending(args.pending))
    try:
        check_placed(verdict, args)
    except (OSError, ValueError, KeyError) as error:
        verdict.judge("levels_placed", "placed levels", f"not read ({error})", "every level placed", False)
    folders = dict(item.split("=", 1) for item in args.flat)
    for corner in ("slow", "fast"):
        if corner not in folders:
            verdict.judge("levels_port_skew", f"port skew {corner}", "no flat timing given", "both corners", False)
            continue
        check_port_skew(verdict, corner, folders[corner], read_offsets(args.offsets))
    if "slow" in folders:
        check_transitions(verdict, folders["slow"])
    verdict.write(args.out, ("Figure", "Value", "Target", "Result"))
    return 1 if verdict.failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=("a0", "b0"), default="a0",
                        help="b0: the B0 stepping's transition limit and pending keys")
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing", help="setup and hold of the flat timing sessions")
    timing.add_argument("--pending", required=True)
    timing.add_argument("--out")
    timing.add_argument("summaries", nargs="+")

    levels = commands.add_parser("levels", help="figures across the levels")
    levels.add_argument("--pending", required=True)
    levels.add_argument("--out", required=True)
    levels.add_argument("--lef", action="append", required=True)
    levels.add_argument("--def", dest="def_files", action="append", required=True, help="LEVEL=DEF of the timed stage")
    levels.add_argument("--start-def", action="append", required=True, help="LEVEL=placed DEF of a partition")
    levels.add_argument("--flat", action="append", required=True, help="CORNER=folder of the func session")
    levels.add_argument("--offsets", help="sign-off settings of the top, whose [[timing.offset]] registers are "
                        "clocked apart for pin timing")

    args = parser.parse_args()
    if args.revision == "b0":
        Verdict.prefix = "b0_"
        TRANSITION_LIMIT_PS["data"] = B0_TRANSITION_DATA_PS
    print(f"INFO revision {args.revision.upper()}")
    return check_timing(args) if args.command == "timing" else check_levels(args)


if __name__ == "__main__":
    sys.exit(main())
