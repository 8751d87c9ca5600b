#!/usr/bin/env python3
# ===========================================================================
# check_slack.py : placed and routed slack against the open items
# ===========================================================================

import argparse
import sys


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def judge(level, stage, figures, pending):
    """PASS, OPEN or FAIL lines and whether any failed, for one summary."""
    lines = []
    if stage == "placed":
        checks = [("setup", float(figures["setup_wns_ps"])), ("hold", float(figures["hold_wns_ps"]))]
    else:
        setups = [float(value) for key, value in figures.items() if key.startswith("setup_") and
                  not key.startswith("setup_tns") and key.endswith("_ps")]
        holds = [float(value) for key, value in figures.items() if key.startswith("hold_") and
                 not key.startswith("hold_tns") and key.endswith("_ps")]
        if not setups or not holds:
            raise KeyError("setup or hold figures")
        checks = [("setup", min(setups)), ("hold", min(holds)),
                  ("drc", -float(figures["drc_violations"])),
                  ("unrouted", float(figures["routed"]) - 1.0)]
    failed = False
    for kind, value in checks:
        key = f"{stage}_{kind}_{level}"
        text = f"{value:+.1f} ps" if kind in ("setup", "hold") else f"{abs(value):.0f}"
        if value >= 0:
            lines.append(f"PASS {level} {stage} {kind} {text}")
        elif key in pending:
            lines.append(f"OPEN {level} {stage} {kind} {text} (listed as {key})")
        else:
            lines.append(f"FAIL {level} {stage} {kind} {text}, not listed as {key}")
            failed = True
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("summaries", nargs="+", help="LEVEL=PATH of a placement or final summary")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failed = False
    for item in args.summaries:
        level, path = item.split("=", 1)
        try:
            lines, level_failed = judge(level, args.stage, read_summary(path), pending)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {level}: no {args.stage} figures ({error})")
            failed = True
            continue
        print("\n".join(lines))
        failed = failed or level_failed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
