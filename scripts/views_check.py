#!/usr/bin/env python3
"""Worst slack of each port group timed from the hand-off views against the flow's own timing report of the same
level, mode and corner. Any group more than the tolerance apart, missing on either side, or any line of the views'
constraints or of the session's log that is not understood fails the check."""

import argparse
import json
import re
import sys
from pathlib import Path

PS = 1e12
NAME = re.compile(r"port_(.+)_(in|out)_(max|min)\.json$")
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency",
    "set_clock_groups", "set_clock_transition", "set_input_delay", "set_output_delay", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load", "set_false_path", "set_max_delay",
    "set_min_delay", "set_multicycle_path",
}


def worst(path):
    """Worst slack in ps of a raw report, None for a group without ports in that direction and "unconstrained" where
    no path is timed, as for the resets' hold."""
    text = path.read_text().strip()
    if not text:
        return None
    checks = json.loads(text)["checks"]
    if not checks:
        return "unconstrained"
    return min(float(check["slack"]) * PS for check in checks)


def sdc_problems(path):
    problems, pending, first = [], "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if not text or text.startswith("#"):
            continue
        number = first
        command = text.split()[0]
        if command not in SDC_COMMANDS or text.count("[") != text.count("]") or text.count("{") != text.count("}"):
            problems.append(f"{path.name}:{number}: {text[:100]}")
    if pending:
        problems.append(f"{path.name}: ends inside a continued line")
    return problems


def log_problems(path, allowed):
    problems, finished = [], False
    for line in path.read_text().splitlines():
        if line.startswith("views_check: ") and " written to " in line:
            finished = True
        elif re.search(r"warning|error", line, re.IGNORECASE) and not any(code in line for code in allowed):
            problems.append(f"{path.name}: {line[:120]}")
    if not finished:
        problems.append(f"{path.name}: the session did not finish")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--flow", type=Path, required=True, help="the flow's raw reports, one folder a mode and corner")
    parser.add_argument("--views", type=Path, required=True, help="the views' raw reports, likewise")
    parser.add_argument("--sdc", type=Path, nargs="+", required=True, help="the views' constraints that were read")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--allow", nargs="*", default=[], help="log messages that are expected, by code")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    failed = []
    for path in args.sdc:
        if not path.is_file():
            failed.append(f"no constraints {path}")
            continue
        failed += [f"unparsed line {problem}" for problem in sdc_problems(path)]

    lines = [f"Port groups of {args.level} from the hand-off views against the flow's report (ps)",
             f"{'mode':<6} {'corner':<6} {'group':<8} {'side':<4} {'check':<5} {'flow':>9} {'views':>9} {'diff':>7}"]
    largest = 0.0
    for mode in args.modes:
        for corner in args.corners:
            flow, views = args.flow / f"{mode}_{corner}", args.views / f"{mode}_{corner}"
            log = args.views / f"{mode}_{corner}.log"
            if log.is_file():
                failed += [f"unparsed line {problem}" for problem in log_problems(log, args.allow)]
            else:
                failed.append(f"no log {log}")
            names = sorted({path.name for folder in (flow, views) if folder.is_dir()
                            for path in folder.glob("port_*.json") if NAME.match(path.name)})
            if not names:
                failed.append(f"no port groups for {mode} {corner}")
            for name in names:
                group, side, check = NAME.match(name).groups()
                values = []
                for folder in (flow, views):
                    path = folder / name
                    if not path.is_file():
                        failed.append(f"missing group {group} {side} {check} in {folder}")
                        values.append(None)
                        continue
                    try:
                        values.append(worst(path))
                    except (ValueError, KeyError, TypeError) as error:
                        failed.append(f"unparsed line in {path}: {error}")
                        values.append(None)
                flow_value, views_value = values
                if flow_value == views_value and not isinstance(flow_value, float):
                    if flow_value is not None:
                        lines.append(f"{mode:<6} {corner:<6} {group:<8} {side:<4} {check:<5} {'-':>9} {'-':>9}"
                                     f" {'-':>7}  {flow_value} on both")
                    continue
                if not isinstance(flow_value, float) or not isinstance(views_value, float):
                    failed.append(f"group {group} {side} {check} {mode} {corner} is {flow_value} in the flow's "
                                  f"report and {views_value} from the views")
                    continue
                difference = views_value - flow_value
                largest = max(largest, abs(difference))
                mark = ""
                if abs(difference) > args.tolerance:
                    failed.append(f"group {group} {side} {check} {mode} {corner} {difference:+.2f} ps")
                    mark = "  over"
                lines.append(f"{mode:<6} {corner:<6} {group:<8} {side:<4} {check:<5} {flow_value:>9.2f} "
                             f"{views_value:>9.2f} {difference:>+7.2f}{mark}")

    for problem in failed:
        lines.append(f"FAIL {problem}")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"views-check {args.level}: {verdict} (largest difference {largest:.2f} ps, "
                 f"tolerance {args.tolerance:g} ps, {len(failed)} problems)")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
