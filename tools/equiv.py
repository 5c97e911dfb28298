#!/usr/bin/env python3
"""Equivalence of a level's netlist with its RTL: reference, job and eqcheck run in one folder."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("netlist")
parser.add_argument("--design", required=True)
parser.add_argument("--kit", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--wall", type=int, default=1200)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
design = json.loads(Path(arguments.design).read_text())
kit = json.loads(Path(arguments.kit).read_text())
libraries = kit["libs"]["SS"] + kit["macro_libs"]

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
reference += [str(root / name) for name in design["files"]]
with open(out / "ref" / "log.txt", "w") as log:
    if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode:
        sys.exit(f"equiv: the reference was not written, see {out / 'ref' / 'log.txt'}")

subprocess.run([sys.executable, str(root / "scripts" / "drop_port.py"), arguments.netlist,
                str(out / "net" / "net.v"), "--top", arguments.level, "--port", "scan_out"], check=True)

# Job: registers compared after the reset, scan held off
# golden_x is dont_care: every x that the reference's findings name comes from a read of a slot-indexed
# array at a slot number of RAYS or more (RAYS = 27 leaves five of 32 numbers unused), where the RTL says
# nothing and the netlist may hold any value.
quoted = ", ".join(f"'{library}'" for library in libraries)
job = f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{arguments.level}'
verilog_design2_top: '{arguments.level}'
liberty_files: [{quoted}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {{rst: 1}}
reset_cycles: 2
unset_registers: chosen_after_reset
hints: ['stages']
constants: {{scan_en: 0}}
budget_wall_s: {arguments.wall}
threads: {arguments.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
(out / "job.yaml").write_text(job)

with open(out / "run.txt", "w") as log:
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], stdout=log, stderr=subprocess.STDOUT, cwd=out)
verdict = [line for line in (out / "run.txt").read_text().splitlines() if "Verdict" in line]
print(verdict[-1] if verdict else f"equiv: no verdict, see {out / 'run.txt'}")
sys.exit(result.returncode)
