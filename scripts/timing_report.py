#!/usr/bin/env python3
"""Timing report of one level from the timer's raw reports: totals by mode and corner, the worst setup and hold paths
with the stage that dominates each, and the worst slack of each port group."""

import argparse
import json
import re
import sys
from pathlib import Path

PS = 1e12
# Largest gap between a total here and sign-off's, in ps
SIGNOFF_TOLERANCE = 1.0


def read_summary(path):
    words = path.read_text().split()
    return {key: float(value) for key, value in zip(words[0::2], words[1::2])}


def read_checks(path):
    text = path.read_text().strip()
    if not text:
        return []
    return json.loads(text)["checks"]


def dominant(check):
    """The cell arc or net with the largest delay along the data path, as text."""
    points = list(check["source_path"])
    # The launching register's clock pin, so that its clock-to-output arc counts too
    clock = check.get("source_clock_path") or []
    if clock and points and clock[-1].get("instance") and clock[-1]["instance"] == points[0].get("instance"):
        points.insert(0, clock[-1])
    best = None
    for before, after in zip(points, points[1:]):
        delay = (after["arrival"] - before["arrival"]) * PS
        # An output pin carries a capacitance in the report, so a step into one is a cell arc and any other a net.
        if "capacitance" in after:
            what = f"{after['cell']} {before['pin'].rsplit('/', 1)[-1]}->{after['pin'].rsplit('/', 1)[-1]} ({after['instance']})"
        else:
            what = f"net {after.get('net', '?')}"
        if best is None or delay > best[0]:
            best = (delay, what)
    if best is None:
        return "-"
    return f"{best[1]} {best[0]:.1f} ps"


def path_rows(checks, count):
    rows = sorted(checks, key=lambda check: check["slack"])[:count]
    return [(check["slack"] * PS, check["startpoint"], check["endpoint"], dominant(check)) for check in rows]


def worst(path):
    checks = read_checks(path)
    return min((check["slack"] * PS for check in checks), default=None)


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("data", type=Path, help="folder with one folder of raw reports for each mode and corner")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slow corner first, fast corner last")
    parser.add_argument("--flat", type=Path, help="folder of the flat timing runs, whose verdicts are quoted")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    slow, fast = args.corners[0], args.corners[-1]
    if not args.signoff.is_file():
        raise SystemExit(f"timing_report: no sign-off report {args.signoff}")
    figures = json.loads(args.signoff.read_text()).get("figures", {})

    lines = [f"Timing of {args.level}, layout stage {args.stage}, parasitics extracted as sign-off extracts them",
             "All times in ps. Setup is judged at every corner and mode, hold likewise.", ""]
    if args.flat is not None:
        lines += ["The hardened slices are timed by their Liberty views, as in the flow.", ""]

    # Totals, sign-off's worst slacks first
    lines += [f"Sign-off's worst slacks are from {args.signoff}. A gap over {SIGNOFF_TOLERANCE:g} ps fails.",
              f"{'mode':<6} {'corner':<6} {'sign-off':>9} {'setup WNS':>10} {'setup TNS':>10} {'sign-off':>9} "
              f"{'hold WNS':>10} {'hold TNS':>10}"]
    failed, worst_setup, worst_hold = [], None, None
    for mode in args.modes:
        for corner in args.corners:
            summary = read_summary(args.data / f"{mode}_{corner}" / "summary.tcl")
            signoff = {}
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise SystemExit(f"timing_report: {args.signoff} has no {key}")
                signoff[check] = float(figures[key]) * 1e3
                gap = summary[f"{check}_wns"] - signoff[check]
                if abs(gap) > SIGNOFF_TOLERANCE:
                    failed.append(f"{check} {mode} {corner} {gap:+.1f} ps from sign-off")
            lines.append(f"{mode:<6} {corner:<6} {signoff['setup']:>9.1f} {summary['setup_wns']:>10.1f} "
                         f"{summary['setup_tns']:>10.1f} {signoff['hold']:>9.1f} {summary['hold_wns']:>10.1f} "
                         f"{summary['hold_tns']:>10.1f}")
            worst_setup = min(summary["setup_wns"], worst_setup if worst_setup is not None else summary["setup_wns"])
            worst_hold = min(summary["hold_wns"], worst_hold if worst_hold is not None else summary["hold_wns"])
            if summary["setup_wns"] < 0 or summary["hold_wns"] < 0:
                failed.append(f"{mode} {corner}")

    # Worst paths, setup at the slow corner and hold at the fast one
    for mode in args.modes:
        for kind, corner, name in (("setup", slow, "setup.json"), ("hold", fast, "hold.json")):
            rows = path_rows(read_checks(args.data / f"{mode}_{corner}" / name), args.paths)
            lines += ["", f"Worst {kind} paths, {mode} {corner}, one for each endpoint",
                      f"{'slack':>8}  start -> end; dominant stage"]
            for slack, start, end, stage in rows:
                lines.append(f"{slack:>8.1f}  {start} -> {end}; {stage}")

    # Port groups
    groups = sorted({re.match(r"port_(.+)_(in|out)_(max|min)\.json$", path.name).group(1)
                     for path in (args.data / f"{args.modes[0]}_{slow}").glob("port_*_*_*.json")})
    for mode in args.modes:
        lines += ["", f"Port groups, {mode}: worst slack from the group's inputs and to its outputs",
                  f"{'group':<8} {'in setup ' + slow:>12} {'out setup ' + slow:>13} {'in hold ' + fast:>12} "
                  f"{'out hold ' + fast:>12}"]
        for group in groups:
            values = [worst(args.data / f"{mode}_{corner}" / f"port_{group}_{side}_{check}.json")
                      for corner, side, check in ((slow, "in", "max"), (slow, "out", "max"),
                                                  (fast, "in", "min"), (fast, "out", "min"))]
            lines.append(f"{group:<8} {cell(values[0]):>12} {cell(values[1]):>13} {cell(values[2]):>12} "
                         f"{cell(values[3]):>12}")
            if any(value is not None and value < 0 for value in values):
                failed.append(f"port group {group} in {mode}")

    # Flat runs across the hierarchy, for comparison
    if args.flat is not None:
        lines += ["", "Flat runs across the slices (make flat-timing), where they have been run:"]
        for mode in args.modes:
            for corner in args.corners:
                report = args.flat / f"flat_{mode}_{corner}.rpt"
                verdict = None
                if report.is_file():
                    verdict = next((line for line in report.read_text().splitlines()
                                    if line.startswith("flat timing ")), None)
                lines.append(verdict or f"flat timing {mode} {corner}: not available ({report})")

    verdict = "FAIL" if failed else "PASS"
    signoff_setup = float(figures["setup_slack_ns"]) * 1e3 if "setup_slack_ns" in figures else None
    signoff_hold = float(figures["hold_slack_ns"]) * 1e3 if "hold_slack_ns" in figures else None
    if signoff_setup is None or signoff_hold is None:
        raise SystemExit(f"timing_report: {args.signoff} has no setup_slack_ns or hold_slack_ns")
    lines += ["", f"timing {args.level}: {verdict} (sign-off setup {signoff_setup:.1f} ps, hold {signoff_hold:.1f} ps; "
              f"here worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps"
              + (f"; failing: {', '.join(failed)})" if failed else ")")]
    args.output.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
