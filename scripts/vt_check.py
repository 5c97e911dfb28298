#!/usr/bin/env python3
"""Threshold flavours of the standard cells in netlists and GDS files: no SLVT, and RVT on at least 30% of instances."""

import argparse
import collections
import re
import sys
from pathlib import Path

# ASAP7 names a cell's flavour at the end of its name; the SLVT and SRAM flavours also draw their own implant layer.
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BARRED = {"SLVT", "SRAM"}
BARRED_LAYERS = {97: "SLVT", 110: "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_masters(path):
    """Instances per master in a structural Verilog netlist, over every module in it."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    counts = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            counts[master] += 1
    return counts


def gds_masters(path):
    """Placed instances per master under the GDS's top cell, and the masters that draw a barred implant."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"vt_check: {path} has {len(tops)} top cells, not one")
    counts = collections.Counter()

    def walk(cell, times):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = times * instance.size()
            if FLAVOUR.search(child.name) or child.is_leaf():
                counts[child.name] += number
            else:
                walk(child, number)

    walk(tops[0], 1)
    implants = {}
    for layer, flavour in BARRED_LAYERS.items():
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty():
                implants[cell.name] = flavour
    return counts, implants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v) and layouts (.gds)")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="least RVT share of standard-cell instances, in percent")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        if not path.is_file():
            print(f"FAIL {path}: no such file")
            failed = True
            continue
        implants = {}
        if path.suffix == ".gds":
            masters, implants = gds_masters(path)
        else:
            masters = netlist_masters(path)

        # Logic cells by flavour; taps, fill and decap carry no logic and are counted apart
        flavours, physical, barred = collections.Counter(), 0, set()
        for master, count in masters.items():
            found = FLAVOUR.search(master)
            if not found:
                continue
            if PHYSICAL.match(master):
                physical += count
                continue
            flavour = NAMES[found[1]]
            flavours[flavour] += count
            if flavour in BARRED:
                barred.add(master)
        barred |= {master for master, flavour in implants.items() if master in masters}
        total = sum(flavours.values())
        share = 100.0 * flavours["RVT"] / total if total else 0.0
        mix = ", ".join(f"{name} {flavours[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM") if flavours[name])
        print(f"{path}: {total} logic cells ({mix}), RVT {share:.1f}%, {physical} tap, fill and decap cells")

        problems = []
        if not total:
            problems.append("no ASAP7 standard cell found")
        if barred:
            problems.append(f"a barred flavour in {len(barred)} master(s), such as {sorted(barred)[0]}")
        if total and share < args.min_rvt:
            problems.append(f"RVT {share:.1f}% is under {args.min_rvt:g}%")
        for problem in problems:
            print(f"FAIL {path}: {problem}")
        if not problems:
            print(f"PASS {path}")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
