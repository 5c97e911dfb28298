#!/usr/bin/env python3
"""Add margins by port group to the arcs of a level's Liberty view, so that a parent that times by the view is never
optimistic where the view's own model or its blocks' views fall short of the layout.

Setup and hold times grow by their group's margins, late delays (arcs without an sdf_cond) grow by the late margin and
early delays (the arcs with one, as the layout tool writes them) shrink by the early margin. Clock tree paths, pulse
widths, periods and transitions are left as they are.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

KEPT = {"max_clock_tree_path", "min_clock_tree_path", "min_pulse_width", "minimum_period"}
TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
KINDS = ["setup", "hold", "late", "early"]
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_margins(path):
    """[(group, patterns, {kind: ps})] from the margins file, in its order."""
    groups = []
    rows = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split("\t") != ["group", "patterns"] + KINDS:
        raise SystemExit(f"liberty_margin: {path} lacks its header line")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            groups.append((fields[0], fields[1].split(), dict(zip(KINDS, map(float, fields[2:]), strict=True))))
        except ValueError:
            raise SystemExit(f"liberty_margin: unparsed line in {path}: {row!r}")
    return groups


def group_of(pin, groups):
    for group, patterns, margins in groups:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return group, margins
    return None, None


def shift(line, delta):
    """Every number inside the quotes of a values line, moved by delta."""
    parts = line.split('"')
    for index in range(1, len(parts), 2):
        parts[index] = NUMBER.sub(lambda match: f"{float(match.group()) + delta:.4f}".rstrip("0").rstrip("."),
                                  parts[index])
    return '"'.join(parts)


def delta_of(block, margins, where):
    kind = None
    for line in block:
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
    if kind in KEPT:
        return None
    if margins is None:
        raise SystemExit(f"liberty_margin: a {kind} arc at line {where} belongs to a pin of no port group")
    if kind in ("setup_rising", "setup_falling"):
        return margins["setup"]
    if kind in ("hold_rising", "hold_falling"):
        return margins["hold"]
    if kind in ("rising_edge", "falling_edge", "combinational", None):
        early = any(re.match(r"\s*sdf_cond\s*:", line) for line in block)
        return -margins["early"] if early else margins["late"]
    raise SystemExit(f"liberty_margin: unknown timing_type {kind} at line {where}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--margins", type=Path, required=True, help="margins by port group, in ps")
    args = parser.parse_args()
    groups = read_margins(args.margins)

    lines = args.input.read_text().splitlines()
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"', line) for line in lines):
        raise SystemExit(f"liberty_margin: {args.input} is not in ps")
    library = next((number for number, line in enumerate(lines) if line.startswith("library")), None)
    if library is None:
        raise SystemExit(f"liberty_margin: no library group in {args.input}")
    output = lines[:library + 1]
    output.append(f"  /* Arcs with margins by port group from scripts/liberty_margin.py and {args.margins.name} */")
    index, pin, margins, moved = library + 1, None, None, {}
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            group, margins = group_of(pin, groups)
        if line.strip() != "timing() {":
            output.append(line)
            index += 1
            continue
        indent = line[:len(line) - len(line.lstrip())]
        end = index + 1
        while end < len(lines) and lines[end] != indent + "}":
            end += 1
        if end == len(lines):
            raise SystemExit(f"liberty_margin: the timing group at line {index + 1} does not end")
        block = lines[index:end + 1]
        delta = delta_of(block, margins, index + 1)
        table = False
        for part in block:
            name = re.match(r"\s*(\w+)\s*\(", part)
            if name and name.group(1) in TABLES and part.rstrip().endswith("{"):
                table = True
            elif part.strip() == "}":
                table = False
            elif table and delta:
                if not re.match(r'\s*(values\(|")', part):
                    raise SystemExit(f"liberty_margin: unparsed line in a table near line {index + 1}: {part.strip()}")
                part = shift(part, delta)
                moved[group] = moved.get(group, 0) + 1
            output.append(part)
        index = end + 1
    if not moved:
        raise SystemExit(f"liberty_margin: no arc of {args.input} was moved")
    args.output.write_text("\n".join(output) + "\n")
    print(f"liberty_margin: {args.output}, table lines moved by group: "
          + ", ".join(f"{group} {count}" for group, count in sorted(moved.items())))


if __name__ == "__main__":
    sys.exit(main())
