#!/usr/bin/env python3
# ===========================================================================
# handoff.py : collect the hand-off views of every level and revision
# ===========================================================================
"""Copy each level's hand-off files into one folder and write its manifest.

Each --level names a revision, a level and the routed level's build folder,
which holds final.gds, final.v and final.spef, views/ (LEF and one Liberty
file a corner) and sdc/ (one constraints file a mode). The files are copied
as REVISION/LEVEL/LEVEL[_CORNER|_MODE].EXT, and manifest.tsv lists each one
with its size, SHA-256, and the run and commit that made it.

The kit has one set of extraction rules, so each corner's SPEF is the same
extracted file; the manifest says so. A missing or empty file stops the
script with exit 1 and no manifest: a hand-off is whole or not written.
"""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def wanted(level, folder):
    """(kind, corner or mode, source, name in the hand-off, note) of a level."""
    files = [
        ("gds", "-", folder / "final.gds", f"{level}.gds", "layout, partitions' GDS merged in at the top"),
        ("netlist", "-", folder / "final.v", f"{level}.v", "routed netlist"),
        ("lef", "-", folder / "views" / f"{level}.lef", f"{level}.lef", "abstract as a block"),
    ]
    for corner in CORNERS:
        files.append(("liberty", corner, folder / "views" / f"{level}_{corner}.lib", f"{level}_{corner}.lib",
                      "timing model, one session a corner"))
    for corner in CORNERS:
        files.append(("spef", corner, folder / "final.spef", f"{level}_{corner}.spef",
                      "extracted from the kit's one set of rules, the same file at every corner"))
    for mode in MODES:
        files.append(("sdc", mode, folder / "sdc" / f"{mode}.sdc", f"{level}_{mode}.sdc",
                      "constraints of the mode, port budgets resolved against the routed clock tree"))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short=7", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                               check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"FAIL handoff: the commit can't be read ({error})")
    return head + ("-modified" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", required=True, help="name of the run that built the levels")
    parser.add_argument("--root", default=".", type=Path, help="the project's checkout, for its commit")
    parser.add_argument("--level", action="append", required=True, help="REVISION:LEVEL=FOLDER")
    args = parser.parse_args()

    plan = []
    missing = []
    for item in args.level:
        try:
            key, folder = item.split("=", 1)
            revision, level = key.split(":", 1)
        except ValueError:
            raise SystemExit(f"FAIL handoff: --level {item} is not REVISION:LEVEL=FOLDER")
        for kind, which, source, name, note in wanted(level, Path(folder)):
            if not source.is_file() or source.stat().st_size == 0:
                missing.append(f"{revision} {level} {kind} {which}: {source}")
            plan.append((revision, level, kind, which, source, Path(revision) / level / name, note))
    if missing:
        for line in missing:
            print(f"FAIL handoff: missing or empty {line}")
        return 1

    commit = commit_of(args.root)
    if args.out.exists():
        shutil.rmtree(args.out)
    rows = []
    for revision, level, kind, which, source, target, note in plan:
        path = args.out / target
        path.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, path)
        rows.append((revision.upper(), level, kind, which, str(target), str(path.stat().st_size),
                     sha256(path), args.run, commit, note))
    heading = ("revision", "level", "kind", "corner_or_mode", "file", "bytes", "sha256", "run", "commit", "note")
    manifest = args.out / "manifest.tsv"
    with open(manifest, "w") as stream:
        stream.write(f"# hand-off views written by scripts/handoff.py from run {args.run} at commit {commit}\n")
        for row in (heading, *rows):
            stream.write("\t".join(row) + "\n")
    print(f"PASS handoff: {len(rows)} files of {len(args.level)} levels in {args.out}, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
