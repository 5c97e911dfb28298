#!/usr/bin/env python3
"""Equivalence of a level's netlist with its RTL: reference, job and eqcheck run in one folder."""
import argparse
import json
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
parser.add_argument("--stages", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--box", action="append", default=[])
parser.add_argument("--wall", type=int, default=1200)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--memory", type=int, default=24)
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
design = json.loads(Path(arguments.design).read_text())
kit = json.loads(Path(arguments.kit).read_text())
libraries = kit["libs"]["SS"] + kit["macro_libs"]
netlist = Path(arguments.netlist)
if not netlist.is_file():
    sys.exit(f"equiv: no netlist at {netlist}")

# Clocks and resets as the design description gives them
clocks = [clock["port"] for clock in design["clocks"]]
resets = {}
for reset in [design["reset"]] + design.get("more_resets", []):
    resets[reset["port"]] = 1 if reset["active"] == "high" else 0

# eqcheck refuses paths through links and inputs in its own folder
out = Path(arguments.out).resolve()
shutil.rmtree(out, ignore_errors=True)
(out / "ref").mkdir(parents=True)
(out / "net").mkdir()
shutil.copytree(Path(arguments.stages).resolve(), out / "stages")

# Reference from the RTL, without the scan outputs that only the netlist drives
reference = ["gatesyn", "ref", "--top", arguments.level, "--remove-port", "scan_out",
             "-o", str(out / "ref" / "ref.v"), "--findings", str(out / "ref" / "findings.txt")]
for library in libraries:
    reference += ["--lib", library]
for box in arguments.box:
    reference += ["--blackbox", box]
reference += [str(root / name) for name in design["files"]]
with open(out / "ref" / "log.txt", "w") as log:
    if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode:
        sys.exit(f"equiv: the reference was not written, see {out / 'ref' / 'log.txt'}")

# The stages instantiate the black boxes without defining them, and eqcheck then leaves the whole ladder of
# stages out. Without the ladder the top's proof either passed in 15 to 24 s or used up its budget in the
# search for a register relation, depending on the budget, the threads and the machine. The copies of the
# stages get the reference's box modules.
if arguments.box:
    boxes = (out / "ref" / "ref.v.boxes").read_text()
    for stage in sorted((out / "stages").glob("*.v")):
        with open(stage, "a") as text:
            text.write("\n" + boxes)

subprocess.run([sys.executable, str(root / "scripts" / "drop_port.py"), str(netlist),
                str(out / "net" / "net.v"), "--top", arguments.level, "--port", "scan_out"], check=True)

# Job: registers compared after the reset, scan held off
# golden_x is dont_care: every x that the reference's findings name comes from a read of a per-ray array past
# its end, at a slot number of RAYS or more in the slice (RAYS = 27 leaves five of 32 numbers unused) and at
# row 28 or more of the top's depth table. There the RTL says nothing and the netlist may hold any value.
# The top has two clocks, where eqcheck needs control_rule off. Glitches and crossings then go unchecked here,
# and the sign-off's crossing check covers the ring's synchronizers.
quoted = ", ".join(f"'{library}'" for library in libraries)
clock_list = ", ".join(f"'{clock}'" for clock in clocks)
reset_map = ", ".join(f"{port}: {value}" for port, value in resets.items())
job = f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{arguments.level}'
verilog_design2_top: '{arguments.level}'
liberty_files: [{quoted}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [{clock_list}]
reset: {{{reset_map}}}
reset_cycles: 2
unset_registers: chosen_after_reset
hints: ['stages']
constants: {{scan_en: 0}}
budget_wall_s: {arguments.wall}
budget_rss_gb: {arguments.memory}
threads: {arguments.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
if len(clocks) > 1:
    job += "control_rule: off\n"
(out / "job.yaml").write_text(job)

start = time.monotonic()
with open(out / "run.txt", "w") as log:
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], stdout=log, stderr=subprocess.STDOUT, cwd=out)
seconds = time.monotonic() - start

# Only exit 0 with a report that says so passes
verdict = [line for line in (out / "run.txt").read_text().splitlines() if "Verdict" in line]
report = out / "report.json"
agreed = False
if report.is_file():
    facts = json.loads(report.read_text())
    agreed = facts.get("verdict") == "EQUIVALENT" and facts.get("exit_code") == 0
print(verdict[-1] if verdict else f"equiv: no verdict, see {out / 'run.txt'}")
if report.is_file():
    print(f"equiv: hints: {str(facts.get('hints', 'none'))[-120:]}")
print(f"equiv: {arguments.level} exit {result.returncode} after {seconds:.0f} s")
(out / "status.txt").write_text(f"{result.returncode} {seconds:.0f}\n")
if result.returncode == 0 and not agreed:
    sys.exit(f"equiv: exit 0 without an equivalent verdict in {report}")
sys.exit(result.returncode)
