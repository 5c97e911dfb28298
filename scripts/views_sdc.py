#!/usr/bin/env python3
"""Self-contained constraints of one level, mode and corner for the hand-off, from the constraints that the timer
wrote after the flow's own timing session. Reference pins become plain numbers of that corner, and each exception
carries the reason that the project's constraints give for it."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
SECTIONS = [
    ("Clocks", ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_groups", "set_clock_transition")),
    ("Port budgets", ("set_input_delay", "set_output_delay")),
    ("Case analysis and derates", ("set_case_analysis", "set_timing_derate")),
    ("Port drive and load", ("set_driving_cell", "set_input_transition", "set_load")),
    ("Exceptions", EXCEPTIONS),
]
PS = 1e12
MODES = {"func": "functional mode", "shift": "scan shift mode"}
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")


def fail(message):
    sys.exit(f"views_sdc: {message}")


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def commands(path):
    """Each command of a Tcl file as one line, with its text as written, continued lines included."""
    found, pending = [], []
    for line in path.read_text().splitlines():
        if not line.strip() and not pending:
            continue
        pending.append(line.rstrip())
        if line.endswith("\\"):
            continue
        found.append((" ".join(part.rstrip("\\").strip() for part in pending), "\n".join(pending)))
        pending = []
    if pending:
        fail(f"{path} ends inside a continued line")
    return found


def read_arrivals(path):
    arrivals = {}
    for line in path.read_text().splitlines():
        pin, clock, early, late = line.split("\t")
        arrivals[pin, clock] = (float(early), float(late))
    return arrivals


def exception_key(line):
    """What tells one exception from another in both files: command, setup or hold, value and the kinds of its
    end points."""
    words = line.split()
    check = next((word for word in words if word in ("-setup", "-hold")), "")
    value = next((word for word in reversed(words[1:]) if re.fullmatch(r"-?[0-9.]+", word)), "")
    value = f"{float(value):.3f}" if value else ""
    ends = []
    for option in ("-from", "-to", "-through"):
        match = re.search(rf"{option} (\S+)", line)
        ends.append("" if not match else "clocks" if match.group(1).startswith("[get_clocks") else "objects")
    return (words[0], check, value, *ends)


def reasons(constraints):
    """Each exception's key with the comment paragraph above it in the project's constraints."""
    found = {}
    lines = constraints.read_text().splitlines()
    for number, line in enumerate(lines):
        text = line.strip()
        if not text.startswith(EXCEPTIONS):
            continue
        comments = []
        back = number - 1
        while back >= 0 and lines[back].strip():
            if lines[back].lstrip().startswith("#"):
                comments.insert(0, lines[back].strip())
            back -= 1
        found.setdefault(exception_key(text), (len(found), comments))
    return found


def read_credits(path):
    """{(port, clock): (credit, reference arrival)} in ps on the worst path to each output: the clock path credit,
    signed as the timer adds it to the required time, and the reference pin's clock arrival that the timer took
    for the check (the end of the path's capture clock path)."""
    credits = {}
    try:
        checks = json.loads(path.read_text())["checks"]
        for check in checks:
            reference = float(check["target_clock_path"][-1]["arrival"]) * PS
            credits[check["endpoint"], check["target_clock"]] = (float(check["crpr"]) * PS, reference)
    except (ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"unparsed report {path}: {error}")
    return credits


def plain_delay(line, arrivals, credits):
    """The port delay with its reference pin's arrival at this corner written in. An output takes the arrival that
    the timer used for its worst path, less the credit that the timer gives that path for the clock path that the
    launching register shares with the reference register, which would otherwise be lost without the pin."""
    match = REFERENCE.search(line)
    if not match:
        return line
    words = line.split()
    clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
    if not clock or (match.group(1), clock.group(1)) not in arrivals:
        fail(f"no arrival of the reference pin in: {line}")
    early, late = arrivals[match.group(1), clock.group(1)]
    late_side = "-max" in words
    if words[0] == "set_input_delay":
        value = float(words[1]) + (late if late_side else early)
    else:
        port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        if not port:
            fail(f"no single port in: {line}")
        # A port without a timed path keeps the arrival that the timer takes for the check: late for max, early for min.
        credit, reference = credits["max" if late_side else "min"].get(
            (port.group(1), clock.group(1)), (0.0, late if late_side else early))
        value = float(words[1]) - reference - credit
    return f"{words[0]} {value:.4f} " + " ".join(REFERENCE.sub("", line).split()[2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", type=Path, help="constraints as the timer wrote them")
    parser.add_argument("arrivals", type=Path, help="reference pin, clock, early and late arrival, tab separated")
    parser.add_argument("constraints", type=Path, help="the project's constraints of this level and mode")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += " with changes"
    arrivals = read_arrivals(args.arrivals)
    credits = {check: read_credits(args.arrivals.parent / f"outputs_{check}.json") for check in ("max", "min")}
    why = reasons(args.constraints)
    groups = {title: [] for title, _ in SECTIONS}
    for text, written in commands(args.raw):
        if text.startswith("#") or text.startswith("current_design"):
            continue
        command = text.split()[0]
        title = next((title for title, commands_ in SECTIONS if command in commands_), None)
        if title is None:
            fail(f"no section for this line of {args.raw}: {text}")
        if command in ("set_input_delay", "set_output_delay"):
            written = plain_delay(text, arrivals, credits)
        groups[title].append((text, written))

    lines = [f"# {args.level}, {MODES.get(args.mode, args.mode)}, {args.corner} corner (ps, fF)",
             f"# Written by scripts/views_sdc.py from {args.constraints} as timed on layout stage {args.stage}",
             f"# with the {args.corner} parasitics, commit {commit}, run {args.run}.",
             "# Port budgets count from the ideal clock edge and hold this corner's clock arrival at the reference",
             "# register. Output budgets also hold the clock path that their worst launching register shares with it."]
    for title, _ in SECTIONS:
        if not groups[title]:
            continue
        lines += ["", f"# {title}"]
        if title != "Exceptions":
            lines += [written for _, written in groups[title]]
            continue
        for text, _ in groups[title]:
            if exception_key(text) not in why:
                fail(f"no exception of {args.constraints} matches: {text}")
        last = None
        for text, written in sorted(groups[title], key=lambda pair: why[exception_key(pair[0])][0]):
            comments = why[exception_key(text)][1]
            if comments != last:
                lines += [""] + comments
                last = comments
            lines.append(written)
    if "source " in "\n".join(lines) or "proc " in "\n".join(lines):
        fail("a source or a procedure is left in the constraints")
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
