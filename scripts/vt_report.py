#!/usr/bin/env python3
"""Vt report of one level: instances by threshold class with their share, for the level alone and with its hardened
blocks, and a search of its GDS for SLVT. SLVT must be absent and RVT at least 30% of the logic cells."""

import argparse
import sys
from pathlib import Path

from vt_check import FLAVOUR, NAMES, PHYSICAL, gds_masters, netlist_masters

LOGIC = ("RVT", "LVT", "SLVT")


def classes(masters):
    """Instances of each logic flavour, and the rest (taps, fill, decap, SRAMs, blocks) as other/physical."""
    counts = dict.fromkeys(LOGIC + ("other/physical",), 0)
    for master, count in masters.items():
        found = FLAVOUR.search(master)
        flavour = NAMES[found[1]] if found else None
        if flavour in LOGIC and not PHYSICAL.match(master):
            counts[flavour] += count
        else:
            counts["other/physical"] += count
    return counts


def table(scope, counts):
    logic = sum(counts[name] for name in LOGIC)
    total = logic + counts["other/physical"]
    lines = [scope, f"  {'class':<16} {'instances':>10} {'share':>7}"]
    for name in LOGIC:
        lines.append(f"  {name:<16} {counts[name]:>10} {100.0 * counts[name] / logic if logic else 0.0:>6.1f}%")
    lines.append(f"  {'other/physical':<16} {counts['other/physical']:>10} "
                 f"{100.0 * counts['other/physical'] / total if total else 0.0:>6.1f}% of all {total}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("gds", type=Path, help="the level's GDS, searched for SLVT masters and implants")
    parser.add_argument("netlist", type=Path, help="the level's netlist with taps and fill")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block's netlist, counted once for each instance")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="least RVT share of logic cells, in percent")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    own = netlist_masters(args.netlist)
    scopes = {f"{args.level} alone ({args.netlist.name})": classes(own)}
    if args.block:
        whole = dict(scopes[next(iter(scopes))])
        parts = []
        for item in args.block:
            name, netlist = item.split("=", 1)
            copies = own.get(name, 0)
            if not copies:
                raise SystemExit(f"vt_report: no instance of {name} in {args.netlist}")
            whole["other/physical"] -= copies
            for flavour, count in classes(netlist_masters(Path(netlist))).items():
                whole[flavour] += copies * count
            parts.append(f"{copies} x {name}")
        scopes = {f"{args.level} with {', '.join(parts)}": whole, **scopes}

    lines = [f"Vt mix of {args.level}",
             "",
             "Logic cells are shared out by flavour. Taps, fill, decap, SRAMs and blocks count as other/physical,",
             "with their share of all instances.",
             ""]
    failed = []
    for scope, counts in scopes.items():
        lines += table(scope, counts) + [""]
        logic = sum(counts[name] for name in LOGIC)
        if counts["SLVT"]:
            failed.append(f"SLVT cells in {scope}")
        if not logic or 100.0 * counts["RVT"] / logic < args.min_rvt:
            failed.append(f"too few RVT cells in {scope}")

    # The layout itself: no SLVT master and no SLVT implant under the top cell
    masters, implants = gds_masters(args.gds)
    barred = sorted({master for master in masters if FLAVOUR.search(master) and
                     NAMES[FLAVOUR.search(master)[1]] == "SLVT"} | {master for master in implants if master in masters})
    lines.append(f"{args.gds.name}: {sum(masters.values())} placed cells under the top cell, "
                 f"{len(barred)} with an SLVT master or implant" + (f", such as {barred[0]}" if barred else ""))
    if barred:
        failed.append(f"SLVT in {args.gds.name}")

    rvt = ", ".join(f"{100.0 * counts['RVT'] / max(1, sum(counts[name] for name in LOGIC)):.1f}%"
                    for counts in scopes.values())
    slvt = sum(counts["SLVT"] for counts in scopes.values()) + len(barred)
    verdict = "FAIL" if failed else "PASS"
    lines += ["", f"vt {args.level}: {verdict} (SLVT {slvt}; RVT {rvt} of logic cells, at least {args.min_rvt:g}%)"]
    args.output.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
