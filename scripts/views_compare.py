#!/usr/bin/env python3
"""Compare a level's Liberty view with flat timing on every port, and on the worst port paths of each port group.

sdc      the functional constraints with every port budget at 0 against the ideal clock edge, so that both views
         see the same outside world and each slack reads directly as the arc that it leaves room for, and on request
         with ideal input edges
wrapper  a netlist that holds the level as one instance of its Liberty cell, with the same ports
clocks   the register arrivals that the views hold against flat timing at the same registers
margins  margins by port group that cover the gaps of a view without margins, for scripts/liberty_margin.py
table    the comparison, from the raw reports of the flat run, the run with the blocks' views and the Liberty run,
         which fails where the view is optimistic on a port with a budget, or where a report is missing or unread
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PS = 1e12


def make_sdc(args):
    lines = []
    for line in args.sdc.read_text().splitlines():
        line = re.sub(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", line)
        if re.match(r"\s*set_(input|output)_delay\b", line):
            line = re.sub(r"-(max|min) (\$\w+|[0-9.]+)", r"-\1 0", line)
        if args.ideal_inputs and re.match(r"\s*set_driving_cell\b", line):
            continue
        lines.append(line)
    if args.ideal_inputs:
        lines.append("set_input_transition 0 [all_inputs]")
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


LIMIT_PS = 0.5
UNBUDGETED = {"reset"}
PORT_HEADER = ["group", "port", "direction", "slack_max", "slack_min"]
KINDS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "latest output",
         ("output", "min"): "earliest output"}


def read_checks(path, problems):
    if not path.exists():
        problems.append(f"missing report {path}")
        return []
    text = path.read_text().strip()
    if not text:
        return []
    try:
        return json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        problems.append(f"unparsed report {path}: {error}")
        return []


def read_ports(folder, problems):
    """{port: (group, direction, {max: slack, min: slack})} from a run's port slacks, None where a port is untimed."""
    path = folder / "ports.tsv"
    if not path.exists():
        problems.append(f"missing port slacks {path}")
        return {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != PORT_HEADER:
        problems.append(f"unparsed line {path}:1: {lines[0] if lines else ''!r}")
        return {}
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5 or fields[2] not in ("input", "output"):
                raise ValueError
            slacks = {check: (None if text == "Inf" else float(text))
                      for check, text in zip(("max", "min"), fields[3:])}
        except ValueError:
            problems.append(f"unparsed line {path}:{number}: {line!r}")
            continue
        ports[fields[1]] = (fields[0], fields[2], slacks)
    return ports


def port_of(check, side):
    name = check["startpoint"] if side == "in" else check["endpoint"]
    return name.split("/")[-1] if side == "in" else name


def worst_by_port(checks, side):
    """The worst path of each port. A port of the model can have several, such as a setup arc and a path through."""
    worst = {}
    for item in checks:
        port = port_of(item, side)
        if port not in worst or item["slack"] < worst[port]["slack"]:
            worst[port] = item
    return worst


def liberty_arc(check, side):
    """The model's own value on the path: its setup or hold time for an input, its clock-to-output delay for an
    output."""
    if side == "in":
        return check["margin"] * PS if check["endpoint"].startswith("u_model/") else None
    points = (check.get("source_clock_path") or [])[-1:] + check["source_path"]
    for before, after in zip(points, points[1:]):
        if "capacitance" in after and after["instance"] == "u_model":
            return (after["arrival"] - before["arrival"]) * PS
    return None


def cell(value, form):
    return format(value, form) if value is not None else "-".rjust(int(form.strip("+").split(".")[0]))


def judge(flat, blocks, liberty, problems):
    """Every port that carries a budget, at setup and hold: (gap, port, group, kind, flat, Liberty) of those where the
    view is optimistic by more than the limit, the largest gap and the number of checks judged."""
    optimistic, largest, judged = [], None, 0
    groups = {}
    for port, (group, direction, _) in flat.items():
        groups.setdefault(group, set()).add(direction)
    for group in sorted(groups):
        if not [port for port, entry in liberty.items() if entry[0] == group]:
            problems.append(f"port group {group} is missing from the Liberty run")
        if blocks is not None and not [port for port, entry in blocks.items() if entry[0] == group]:
            problems.append(f"port group {group} is missing from the block run")
    for port, (group, direction, slacks) in sorted(flat.items()):
        if group in UNBUDGETED:
            continue
        other = liberty.get(port)
        if other is None:
            problems.append(f"port {port} is missing from the Liberty run")
            continue
        for check in ("max", "min"):
            flat_slack, model_slack = slacks[check], other[2][check]
            if flat_slack is None:
                continue
            if model_slack is None:
                problems.append(f"port {port} has no {check} path in the Liberty run")
                continue
            judged += 1
            gap = model_slack - flat_slack
            largest = gap if largest is None else max(largest, gap)
            if gap > LIMIT_PS:
                optimistic.append((gap, port, group, KINDS[(direction, check)], flat_slack, model_slack))
    return sorted(optimistic, reverse=True), largest, judged


def make_table(args):
    problems = []
    flat = read_ports(args.flat, problems)
    liberty = read_ports(args.liberty, problems)
    blocks = read_ports(args.blocks, problems) if args.blocks else None
    if not flat:
        problems.append(f"no ports in {args.flat}")

    kinds = {("in", "max"): "setup", ("in", "min"): "hold", ("out", "max"): "clock to output, latest",
             ("out", "min"): "clock to output, earliest"}
    order = [("in", "max"), ("out", "max")] if args.check == "max" else [("in", "min"), ("out", "min")]
    groups = sorted({entry[0] for entry in flat.values()})
    lines = [f"{'group':<6} {'path':<26} {'port':<22} {'flat':>9} {'blocks':>9} {'Liberty':>9} {'Lib arc':>8} "
             f"{'flat arc':>8} {'slices':>7} {'top':>7} {'gap':>7}"]
    for group in groups:
        for side, check in order:
            direction = "input" if side == "in" else "output"
            paths = worst_by_port(read_checks(args.liberty / f"{group}_{side}_{check}.json", problems), side)
            ports = [(entry[2][check], port) for port, entry in flat.items()
                     if entry[0] == group and entry[1] == direction and entry[2][check] is not None]
            for flat_slack, port in sorted(ports)[:args.count]:
                model = liberty.get(port, (None, None, {}))[2].get(check)
                block = blocks.get(port, (None, None, {}))[2].get(check) if blocks is not None else None
                if model is None:
                    lines.append(f"{group:<6} {kinds[(side, check)]:<26} {port:<22} {flat_slack:>9.1f} {'-':>9} {'-':>9}")
                    continue
                gap = model - flat_slack
                arc = liberty_arc(paths[port], side) if port in paths else None
                # A smaller flat slack means the layout needs more than the model promises: a longer setup or hold
                # time at an input and a longer delay at an output, except for the earliest output, which is shorter.
                equivalent = None if arc is None else (arc - gap if (side, check) == ("out", "min") else arc + gap)
                lines.append(f"{group:<6} {kinds[(side, check)]:<26} {port:<22} {flat_slack:>9.1f} "
                             f"{cell(block, '9.1f')} {model:>9.1f} {cell(arc, '8.1f')} {cell(equivalent, '8.1f')} "
                             f"{cell(None if block is None else block - flat_slack, '+7.1f')} "
                             f"{cell(None if block is None else model - block, '+7.1f')} {gap:+7.1f}")

    optimistic, largest, judged = judge(flat, blocks, liberty, problems)
    lines.append("")
    lines.append("slack in ps; slices: block run minus flat, top: Liberty minus block run, gap: Liberty minus flat,")
    lines.append("positive where the Liberty view is optimistic")
    lines.append("")
    for gap, port, group, kind, flat_slack, model_slack in optimistic[:10]:
        lines.append(f"optimistic: {group} {port} {kind} flat {flat_slack:.2f} Liberty {model_slack:.2f} gap {gap:+.2f}")
    if len(optimistic) > 10:
        lines.append(f"optimistic: {len(optimistic) - 10} more")
    for problem in problems:
        lines.append(f"problem: {problem}")
    label = f"views compare {args.level} {args.corner}"
    if problems or optimistic or not judged:
        causes = []
        if optimistic:
            causes.append(f"{len(optimistic)} budgeted port checks optimistic by more than {LIMIT_PS} ps, "
                          f"up to {optimistic[0][0]:+.2f}")
        if problems:
            causes.append(f"{len(problems)} faults of the inputs")
        if not judged:
            causes.append("no port check judged")
        lines.append(f"{label}: FAIL ({'; '.join(causes)})")
        status = 1
    else:
        lines.append(f"{label}: PASS ({judged} setup and hold checks of budgeted ports, Liberty slack at most "
                     f"{largest:+.2f} ps over flat)")
        status = 0
    args.output.write_text("\n".join(lines) + "\n")
    return status


def port_groups(path, design):
    """[(group, patterns)] of a level from the port groups' Tcl file."""
    text = path.read_text()
    block = re.search(r"set port_groups\(" + re.escape(design) + r"\) \{\n(.*?)\n\}", text, re.S)
    if not block:
        raise SystemExit(f"views_compare: no port groups of {design} in {path}")
    groups = []
    for line in block.group(1).splitlines():
        match = re.fullmatch(r"\s*(\w+) \{([^}]*)\}", line)
        if not match:
            raise SystemExit(f"views_compare: unparsed line in {path}: {line!r}")
        groups.append((match.group(1), match.group(2).split()))
    return groups


def margin_of(gap):
    return math.ceil(gap * 2) / 2 + 0.5


def make_margins(args):
    """The margin of each port group and kind of arc that brings the view's largest gap over the runs to 0.5 ps under
    it: the gap rounded up to half a picosecond, and half a picosecond more. With --by-port, only the ports whose gap
    passes the check's limit get a margin, each on a line of its own ahead of the groups, which then take none."""
    problems = []
    worst, worst_port = {}, {}
    kind_names = {"setup": "setup", "hold": "hold", "latest output": "late", "earliest output": "early"}
    for flat_folder, liberty_folder in zip(args.flat, args.liberty):
        flat, liberty = read_ports(flat_folder, problems), read_ports(liberty_folder, problems)
        for port, (group, direction, slacks) in flat.items():
            for check in ("max", "min"):
                model = liberty.get(port, (None, None, {}))[2].get(check)
                if slacks[check] is None or model is None:
                    continue
                kind = kind_names[KINDS[(direction, check)]]
                gap = model - slacks[check]
                worst[(group, kind)] = max(worst.get((group, kind), -math.inf), gap)
                worst_port[(port, kind)] = (group, max(worst_port.get((port, kind), (None, -math.inf))[1], gap))
    if problems:
        raise SystemExit("views_compare: " + "; ".join(problems))
    kinds = ["setup", "hold", "late", "early"]
    groups = port_groups(args.groups, args.design)
    lines = [f"# Margins of the {args.design} Liberty view in ps, by {'port and ' if args.by_port else ''}port group and "
             "kind of arc, written by",
             f"# scripts/views_compare.py margins{' --by-port' if args.by_port else ''} from {args.source}.",
             "# Largest gap of each group and kind there (Liberty slack minus flat slack, ps):"]
    for group, _ in groups:
        gaps = [f"{kind} {worst[(group, kind)]:+.2f}" for kind in kinds if (group, kind) in worst]
        lines.append(f"#   {group}: {', '.join(gaps)}" + (" (no budget, no margin)" if group in UNBUDGETED else ""))
    rows = []
    if args.by_port:
        ports = sorted({port for (port, kind), (group, gap) in worst_port.items()
                        if gap > LIMIT_PS and group not in UNBUDGETED})
        lines.append(f"# Ports with a gap over {LIMIT_PS} ps: {', '.join(ports) if ports else 'none'}")
        for port in ports:
            group = next(group for (name, _), (group, _) in worst_port.items() if name == port)
            values = []
            for kind in kinds:
                gap = worst_port.get((port, kind), (group, -math.inf))[1]
                values.append(margin_of(gap) if gap > LIMIT_PS else 0.0)
            # Brackets would be read as a character class, so each is matched as itself.
            rows.append((group, re.sub(r"([][*?])", r"[\1]", port), values))
    for group, patterns in groups:
        values = []
        for kind in kinds:
            gap = worst.get((group, kind), -math.inf)
            values.append(0.0 if args.by_port or group in UNBUDGETED or gap <= 0 else margin_of(gap))
        rows.append((group, " ".join(patterns), values))
    lines.append("\t".join(["group", "patterns"] + kinds))
    for group, patterns, values in rows:
        lines.append("\t".join([group, patterns] + [f"{value:g}" for value in values]))
    args.output.write_text("\n".join(lines) + "\n")


def clock_tree_paths(path, pin):
    """{max: (index, rise values), min: ...} of the clock tree paths at one pin of a Liberty view."""
    text = path.read_text()
    templates = {name: [float(value) for value in index.split(",")] for name, index in
                 re.findall(r'lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)',
                            text)}
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"views_compare: no pin {pin} in {path}")
    end = text.find("\n    pin(", start + 1)
    paths = {}
    for kind, template, values in re.findall(r'timing_type : (max|min)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*'
                                             r'values\("([^"]+)"\)', text[start:end]):
        if template not in templates:
            raise SystemExit(f"views_compare: no template {template} in {path}")
        paths[kind] = (templates[template], [float(value) for value in values.split(",")])
    if sorted(paths) != ["max", "min"]:
        raise SystemExit(f"views_compare: {path} lacks a clock tree path at {pin}")
    return paths


def at_slew(table, slew):
    """Linear interpolation in a one-dimensional table, and extrapolation by its outer points."""
    index, values = table
    for number in range(1, len(index)):
        if slew <= index[number] or number == len(index) - 1:
            low, high = index[number - 1], index[number]
            return values[number - 1] + (values[number] - values[number - 1]) * (slew - low) / (high - low)


def read_clocks(folder):
    path = folder / "clocks.tsv"
    rows = {}
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[0].split("\t")[0] != "part":
        raise SystemExit(f"views_compare: no clock arrivals in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            rows[fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:]]
        except (ValueError, IndexError):
            raise SystemExit(f"views_compare: unparsed line in {path}: {line!r}")
    return rows


def make_clocks(args):
    """The register arrivals that the views hold against flat timing at the same registers, late and early."""
    flat, blocks = read_clocks(args.flat), read_clocks(args.blocks)
    block_paths = clock_tree_paths(args.block_lib, "clk")
    level_paths = clock_tree_paths(args.level_lib, "clk")
    lines = [f"Clock arrival of clk at {args.corner} in ps: what the views hold against flat timing at the same registers",
             f"{'part':<18} {'from':<10} {'view late':>9} {'flat late min/mean/max':>24} {'view early':>10} "
             f"{'flat early min/mean/max':>25}"]

    def row(part, start, late, early, measured):
        count, late_min, late_mean, late_max, early_min, early_mean, early_max, _ = measured
        lines.append(f"{part:<18} {start:<10} {late:>9.1f} {late_min:>8.1f}{late_mean:>8.1f}{late_max:>8.1f} "
                     f"{early:>10.1f} {early_min:>9.1f}{early_mean:>8.1f}{early_max:>8.1f}")

    for part in sorted(name for name in flat if name != args.design):
        if part not in blocks:
            raise SystemExit(f"views_compare: {part} is missing from the block run's clock arrivals")
        pin_late, pin_early, slew = blocks[part][1], blocks[part][4], blocks[part][7]
        row(part, "driver", pin_late + at_slew(block_paths["max"], slew), pin_early + at_slew(block_paths["min"], slew),
            flat[part])
    slew = flat[args.design][7]
    row(args.design, "clk port", at_slew(level_paths["max"], slew), at_slew(level_paths["min"], slew), flat[args.design])
    lines.append("")
    lines.append("view late and early: the max and min clock tree path of the view at the pin's slew, for a block with")
    lines.append("the block run's wire from the driver to its pin; flat: arrivals at the block's registers, or at all of")
    lines.append("the level's, from the same point")
    args.output.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc", type=Path)
    sdc.add_argument("output", type=Path)
    sdc.add_argument("--ideal-inputs", action="store_true",
                     help="no port driver and a slew of 0 at every input, which leaves the abstract's own error alone")
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist", type=Path)
    wrapper.add_argument("output", type=Path)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--top", required=True)
    table = commands.add_parser("table")
    table.add_argument("flat", type=Path, help="raw reports of the flat run, one corner")
    table.add_argument("liberty", type=Path, help="raw reports of the Liberty run, same corner")
    table.add_argument("output", type=Path)
    table.add_argument("--blocks", type=Path, help="raw reports of the run with the blocks' Liberty views")
    table.add_argument("--corner", required=True)
    table.add_argument("--level", default="paterna_rtu")
    table.add_argument("--check", choices=["max", "min"], required=True,
                       help="setup (max) or hold (min) paths in the table; both are judged")
    table.add_argument("--count", type=int, default=3, help="ports for each group and kind of path")
    clocks = commands.add_parser("clocks")
    clocks.add_argument("flat", type=Path, help="raw reports of the flat run, one corner")
    clocks.add_argument("blocks", type=Path, help="raw reports of the run with the blocks' views, same corner")
    clocks.add_argument("output", type=Path)
    clocks.add_argument("--block-lib", type=Path, required=True, help="the block's Liberty view at the corner")
    clocks.add_argument("--level-lib", type=Path, required=True, help="the level's Liberty view at the corner")
    clocks.add_argument("--corner", required=True)
    clocks.add_argument("--design", default="paterna_rtu")
    margins = commands.add_parser("margins")
    margins.add_argument("output", type=Path)
    margins.add_argument("--flat", type=Path, nargs="+", required=True, help="raw reports of flat runs")
    margins.add_argument("--liberty", type=Path, nargs="+", required=True,
                         help="raw reports of Liberty runs of the view without margins, corner by corner as --flat")
    margins.add_argument("--groups", type=Path, default=Path("flow/port_groups.tcl"))
    margins.add_argument("--design", default="paterna_rtu")
    margins.add_argument("--source", required=True, help="the run and layout that the comparison timed, for the header")
    margins.add_argument("--by-port", action="store_true",
                         help="margins only on the ports whose gap passes the limit, each on its own line")
    args = parser.parse_args()
    return {"sdc": make_sdc, "clocks": make_clocks, "margins": make_margins, "wrapper": make_wrapper, "table": make_table}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
