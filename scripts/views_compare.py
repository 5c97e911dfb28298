#!/usr/bin/env python3
"""Compare a level's Liberty view with flat timing on the worst port paths of each port group.

sdc      the functional constraints with every port budget at 0 against the ideal clock edge, so that both views
         see the same outside world and each slack reads directly as the arc that it leaves room for
wrapper  a netlist that holds the level as one instance of its Liberty cell, with the same ports
table    the comparison, from the raw reports of the flat run and of the Liberty run
"""

import argparse
import json
import re
import sys
from pathlib import Path

PS = 1e12


def make_sdc(args):
    lines = []
    for line in args.sdc.read_text().splitlines():
        line = re.sub(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", line)
        if re.match(r"\s*set_(input|output)_delay\b", line):
            line = re.sub(r"-(max|min) [0-9.]+", r"-\1 0", line)
        lines.append(line)
    text = "\n".join(lines) + "\n"
    if "at_mean_arrival" in text:
        raise SystemExit("views_compare: a budget against the mean clock arrival is left")
    args.output.write_text(text)


def make_wrapper(args):
    """The level's ports from the head of its netlist, and one instance of the level's cell."""
    head, declarations = [], []
    with args.netlist.open() as file:
        for line in file:
            if line.lstrip().startswith("//"):
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declarations.append(line.strip())
            elif declarations:
                break
            else:
                head.append(line.rstrip())
    names = [re.split(r"[\s;]+", line.replace(";", " ").strip())[-1] for line in declarations]
    if not names:
        raise SystemExit(f"views_compare: no ports in {args.netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    text = (f"module {args.top} ({', '.join(names)});\n" + "\n".join(f"  {line}" for line in declarations)
            + f"\n  {args.cell} u_model (\n    {connections});\nendmodule\n")
    args.output.write_text(text)


def read_checks(path):
    text = path.read_text().strip()
    return json.loads(text)["checks"] if text else []


def port_of(check, side):
    name = check["startpoint"] if side == "in" else check["endpoint"]
    return name.split("/")[-1] if side == "in" else name


def liberty_arc(check, side):
    """The model's own value on the path: its setup or hold time for an input, its clock-to-output delay for an
    output."""
    if side == "in":
        return check["margin"] * PS
    points = (check.get("source_clock_path") or [])[-1:] + check["source_path"]
    for before, after in zip(points, points[1:]):
        if "capacitance" in after and after["instance"] == "u_model":
            return (after["arrival"] - before["arrival"]) * PS
    return None


def make_table(args):
    rows = []
    for group_file in sorted(args.flat.glob("*_*_*.json")):
        group, side, check = re.match(r"(.+)_(in|out)_(max|min)\.json$", group_file.name).groups()
        if check != args.check:
            continue
        flat = read_checks(group_file)
        model = {port_of(item, side): item for item in read_checks(args.liberty / group_file.name)}
        chosen = []
        for item in sorted(flat, key=lambda item: item["slack"]):
            port = port_of(item, side)
            if port not in [row[0] for row in chosen]:
                chosen.append((port, item))
            if len(chosen) == args.count:
                break
        for port, item in chosen:
            other = model.get(port)
            if other is None:
                rows.append((group, side, check, port, item["slack"] * PS, None, None, None))
                continue
            flat_slack, model_slack = item["slack"] * PS, other["slack"] * PS
            arc = liberty_arc(other, side)
            # A smaller flat slack means the layout needs more than the model promises: a longer setup or hold
            # time at an input and a longer delay at an output, except for the earliest output, which is shorter.
            gap = model_slack - flat_slack
            equivalent = None if arc is None else (arc - gap if (side, check) == ("out", "min") else arc + gap)
            rows.append((group, side, check, port, flat_slack, model_slack, arc, equivalent))

    kinds = {("in", "max"): "setup", ("in", "min"): "hold", ("out", "max"): "clock to output, latest",
             ("out", "min"): "clock to output, earliest"}
    lines = [f"{'group':<6} {'path':<26} {'port':<22} {'flat slack':>10} {'Lib slack':>10} {'Lib arc':>8} "
             f"{'flat arc':>8} {'gap':>7}"]
    missing = 0
    order = {("in", "max"): 0, ("out", "max"): 1, ("in", "min"): 2, ("out", "min"): 3}
    for group, side, check, port, flat_slack, model_slack, arc, equivalent in sorted(
            rows, key=lambda row: (row[0], order[(row[1], row[2])], row[4])):
        if model_slack is None:
            missing += 1
            lines.append(f"{group:<6} {kinds[(side, check)]:<26} {port:<22} {flat_slack:>10.1f} {'-':>10}")
            continue
        arc_text = "-" if arc is None else f"{arc:.1f}"
        equivalent_text = "-" if equivalent is None else f"{equivalent:.1f}"
        difference = f"{model_slack - flat_slack:+.1f}"
        lines.append(f"{group:<6} {kinds[(side, check)]:<26} {port:<22} {flat_slack:>10.1f} {model_slack:>10.1f} "
                     f"{arc_text:>8} {equivalent_text:>8} {difference:>7}")
    gaps = [row[5] - row[4] for row in rows if row[5] is not None]
    lines.append("")
    lines.append("gap: Liberty slack minus flat slack, positive where the Liberty view is optimistic")
    lines.append(f"views compare: {len(rows)} port paths, Liberty slack minus flat slack from {min(gaps):+.1f} to "
                 f"{max(gaps):+.1f} ps" + (f", {missing} ports without a Liberty path" if missing else ""))
    args.output.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc", type=Path)
    sdc.add_argument("output", type=Path)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist", type=Path)
    wrapper.add_argument("output", type=Path)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--top", required=True)
    table = commands.add_parser("table")
    table.add_argument("flat", type=Path, help="raw reports of the flat run, one corner")
    table.add_argument("liberty", type=Path, help="raw reports of the Liberty run, same corner")
    table.add_argument("output", type=Path)
    table.add_argument("--check", choices=["max", "min"], required=True, help="setup (max) or hold (min) paths")
    table.add_argument("--count", type=int, default=3, help="ports for each group and kind of path")
    args = parser.parse_args()
    {"sdc": make_sdc, "wrapper": make_wrapper, "table": make_table}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
