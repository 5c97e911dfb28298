#!/usr/bin/env python3
"""Own compare points for named registers in eqcheck: registers paired by name, or next-state cones cut at registers."""
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("netlist")
parser.add_argument("--design", required=True)
parser.add_argument("--kit", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--attempt", choices=["paired", "cut"], required=True)
parser.add_argument("--register", action="append", required=True)
parser.add_argument("--box", action="append", default=[])
parser.add_argument("--golden-x", choices=["dont_care", "free"], default="dont_care",
                    help="for --attempt cut; paired registers take the RTL's x strictly")
parser.add_argument("--wall", type=int, default=900)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--memory", type=int, default=24)
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
design = json.loads(Path(arguments.design).read_text())
kit = json.loads(Path(arguments.kit).read_text())
libraries = kit["libs"]["SS"] + kit["macro_libs"]
clocks = [clock["port"] for clock in design["clocks"]]

# eqcheck refuses paths through links and inputs in its own folder
out = Path(arguments.out).resolve()
shutil.rmtree(out, ignore_errors=True)
(out / "ref").mkdir(parents=True)
(out / "net").mkdir()
(out / "work").mkdir()

# Reference and netlist as in the proofs of the outputs
reference = ["gatesyn", "ref", "--top", arguments.level, "--remove-port", "scan_out",
             "-o", str(out / "work" / "ref.v"), "--findings", str(out / "ref" / "findings.txt")]
for library in libraries:
    reference += ["--lib", library]
for box in arguments.box:
    reference += ["--blackbox", box]
reference += [str(root / name) for name in design["files"]]
with open(out / "ref" / "log.txt", "w") as log:
    if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode:
        sys.exit(f"equiv_points: the reference was not written, see {out / 'ref' / 'log.txt'}")
shutil.move(out / "work" / "ref.v.boxes", out / "ref" / "ref.v.boxes")
subprocess.run([sys.executable, str(root / "scripts" / "drop_port.py"), arguments.netlist,
                str(out / "work" / "net.v"), "--top", arguments.level, "--port", "scan_out"], check=True)

quoted = ", ".join(f"'{library}'" for library in libraries)
clock_list = ", ".join(f"'{clock}'" for clock in clocks)
job = f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{arguments.level}'
verilog_design2_top: '{arguments.level}'
liberty_files: [{quoted}]
coarse_cells: true
clock: [{clock_list}]
constants: {{scan_en: 0}}
max_reported_differences: 200
budget_wall_s: {arguments.wall}
budget_rss_gb: {arguments.memory}
threads: {arguments.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
if len(clocks) > 1:
    job += "control_rule: off\n"

if arguments.attempt == "paired":
    # Names: the reference calls its registers _N_ after the cell, the netlist after the signal with the kind of
    # register behind it (u_box.box_req_data[0]$_DFF_P_). Both are renamed to the signal, or eqcheck pairs by
    # behaviour and mixes up the bits of wide registers.
    text = (out / "work" / "ref.v").read_text()
    register_cell = re.compile(r"(\\\$dff\s+#\((?:[^()]|\([^()]*\))*\)\s+)\S+(\s+\(\s*\.CLK\([^)]*\),\s*"
                               r"\.D\([^)]*\),\s*\.Q\(([^)]*)\)\s*\);)", re.S)

    def by_signal(match):
        state = match.group(3).strip()
        single = re.match(r"^(\\\S+\s+|[A-Za-z_]\w*)\[(\d+)\]$", state)
        name = single.group(1).strip().lstrip("\\") + f"[{single.group(2)}]" if single else state.lstrip("\\")
        return match.group(1) + "\\" + name + " " + match.group(2)

    (out / "ref" / "ref.v").write_text(register_cell.sub(by_signal, text))
    text = (out / "work" / "net.v").read_text()
    flop_name = re.compile(r"^(\s*(?:SDFH|DFFH|DFFASRHQN)\w*\s+\\\S+?)\$_[A-Z0-9_]+(?=\s)", re.M)
    (out / "net" / "net.v").write_text(flop_name.sub(r"\1", text))

    # Every flop of the kit stores the complement of D (next_state "!D", output QN), so pairs differ in polarity.
    # polarity: either is only taken with plain controls.
    job += "registers: paired\ngolden_x: free\npolarity: either\ncontrols: plain\n"
else:
    subprocess.run([sys.executable, str(root / "tools" / "equiv_cut.py"), str(out / "work" / "ref.v"),
                    str(out / "work" / "net.v"), "--top", arguments.level,
                    "--reference-out", str(out / "ref" / "ref.v"), "--netlist-out", str(out / "net" / "net.v")]
                   + [item for register in arguments.register for item in ("--register", register)], check=True)
    job += f"mode: replace\ngolden_x: {arguments.golden_x}\n"
shutil.rmtree(out / "work")
(out / "job.yaml").write_text(job)

start = time.monotonic()
with open(out / "run.txt", "w") as log:
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], stdout=log, stderr=subprocess.STDOUT, cwd=out)
seconds = time.monotonic() - start

# Outcome of each point
report = json.loads((out / "report.json").read_text()) if (out / "report.json").is_file() else {}
diagnosis = report.get("diagnosis") or {}
differing = " ".join(str(item) for item in report.get("comparison", {}).get("differences", []))
differing += " ".join(str(item) for item in diagnosis.get("failing", []))
open_points = {item["point"]: item["reason"] for item in diagnosis.get("open", [])}
lines = []
for register in arguments.register:
    point = "next_" + re.sub(r"[^A-Za-z0-9]", "_", register)
    if result.returncode == 0 and report.get("verdict") == "EQUIVALENT":
        outcome = "equal"
    elif result.returncode == 1 and (register in differing or point in differing):
        outcome = "not equal"
    elif result.returncode == 1:
        outcome = "not among the differences"
    elif point in open_points:
        outcome = f"no answer ({open_points[point]})"
    else:
        outcome = f"no answer ({report.get('verdict', 'no report')})"
    lines.append(f"{register}\t{outcome}\t{seconds:.0f} s")
(out / "points.tsv").write_text("\n".join(lines) + "\n")
verdict = [line for line in (out / "run.txt").read_text().splitlines() if "Verdict" in line]
print(verdict[-1] if verdict else f"equiv_points: no verdict, see {out / 'run.txt'}")
print("\n".join(lines))
sys.exit(result.returncode)
