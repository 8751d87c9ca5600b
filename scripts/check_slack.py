#!/usr/bin/env python3
# ===========================================================================
# check_slack.py : placed slack against the list of open items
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("summaries", nargs="+", help="LEVEL=PATH of a placement summary")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failed = False
    for item in args.summaries:
        level, path = item.split("=", 1)
        try:
            figures = read_summary(path)
            setup = float(figures["setup_wns_ps"])
            hold = float(figures["hold_wns_ps"])
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {level}: no slack figures ({error})")
            failed = True
            continue
        for kind, slack in (("setup", setup), ("hold", hold)):
            key = f"placed_{kind}_{level}"
            if slack >= 0:
                print(f"PASS {level} {kind} {slack:+.1f} ps")
            elif key in pending:
                print(f"OPEN {level} {kind} {slack:+.1f} ps (listed as {key})")
            else:
                print(f"FAIL {level} {kind} {slack:+.1f} ps, not listed as {key}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
