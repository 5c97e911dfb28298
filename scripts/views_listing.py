#!/usr/bin/env python3
"""Listing of the hand-off views: each file with its level, kind, corner or mode, size and hash, and the commit and
run that built them."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

KINDS = [
    (r"\.lvs\.v$", "netlist with supplies, taps and fill, for LVS"),
    (r"\.v$", "scan-stitched netlist"),
    (r"\.gds$", "GDS"),
    (r"\.lef$", "LEF abstract"),
    (r"_(SS|TT|FF)\.spef$", "extracted parasitics"),
    (r"_(SS|TT|FF)\.lib$", "Liberty timing view"),
    (r"_(SS|TT|FF)\.(func|shift)\.sdc$", "constraints, self-contained"),
]


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--stage", required=True, help="layout stage that the views come from")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM Liberty files of the folder that both levels read")
    args = parser.parse_args()

    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    tree = "clean" if not changed else f"with {len(changed.splitlines())} changed files"

    rows, missing = [], []
    for level in args.levels:
        for path in sorted(args.folder.glob(f"{level}[._]*")):
            name = path.name[len(level):]
            for pattern, kind in KINDS:
                found = re.search(pattern, name)
                if found:
                    which = " ".join(found.groups()) if found.groups() else "-"
                    rows.append((path.name, level, kind, which, path.stat().st_size, digest(path)))
                    break
        if not any(row[1] == level for row in rows):
            missing.append(level)
    for name in args.macros:
        path = args.folder / name
        if not path.is_file():
            missing.append(name)
            continue
        rows.append((name, "-", "SRAM Liberty, typical, read at every corner", "-", path.stat().st_size, digest(path)))

    print(f"Hand-off views of {', '.join(args.levels)}")
    print(f"run {args.run}, layout stage {args.stage}, commit {commit} ({tree})")
    print()
    print(f"{'file':<28} {'level':<12} {'corner/mode':<12} {'bytes':>12}  {'sha256':<12}  view")
    for name, level, kind, which, size, hashed in rows:
        print(f"{name:<28} {level:<12} {which:<12} {size:>12}  {hashed:<12}  {kind}")
    print()
    if missing:
        print(f"views: FAIL, nothing for {', '.join(missing)}")
        sys.exit(1)
    print(f"views: {len(rows)} files of {len(args.levels)} levels, run {args.run}, commit {commit} ({tree})")


if __name__ == "__main__":
    main()
