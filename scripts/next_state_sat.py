#!/usr/bin/env python3
"""Prove cut next-state cones of a netlist against the cut reference with Yosys's miter and SAT solver."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--kit", required=True)
parser.add_argument("--box-lib", action="append", default=[], help="library of a block that stays a box")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("--strict-x", action="store_true", help="an x of the reference must be matched, not ignored")
arguments = parser.parse_args()

out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
kit = json.loads(Path(arguments.kit).read_text())
cell_libraries = kit["libs"]["SS"]
box_libraries = kit["macro_libs"] + arguments.box_lib

# Fill, tap and decap cells have no function, so they are dropped before the netlist is read
known = set()
for library in cell_libraries + box_libraries:
    known.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(library).read(), re.M))
netlist = open(arguments.netlist).read()
instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\([^;]*\);\n?", re.M)
dropped = 0


def keep_known(match):
    global dropped
    if match.group(1) in ("module", "input", "output", "wire", "assign") or match.group(1) in known:
        return match.group(0)
    dropped += 1
    return ""


(out / "netlist.v").write_text(instance.sub(keep_known, netlist))

# Sequential cells are read as boxes, because the cut netlist holds none
logic_libraries = [library for library in cell_libraries if "_SEQ_" not in library]
boxes = " ".join([library for library in cell_libraries if "_SEQ_" in library] + box_libraries)
top = arguments.top
# -ignore_gold_x skips every output bit that Yosys evaluates to x in the reference. Yosys carries x through gates
# pessimistically, so this can skip more cases than those where the RTL has no value.
ignore_x = "" if arguments.strict_x else "-ignore_gold_x "
script = f"""read_liberty -lib {boxes}
read_verilog -icells {Path(arguments.reference).resolve()}
hierarchy -top {top}
rename {top} gold
design -stash gold

read_liberty -lib {boxes}
read_liberty -ignore_miss_func {" ".join(logic_libraries)}
read_verilog {out / "netlist.v"}
hierarchy -top {top}
flatten
rename {top} gate
design -stash gate

read_liberty -lib {boxes}
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
opt_clean -purge gold gate
miter -equiv -flatten {ignore_x}-make_outputs gold gate miter
hierarchy -top miter
opt -fast
stat
sat -verify -prove trigger 0 -enable_undef -set-def-inputs -show-inputs -show-outputs -timeout {arguments.timeout} miter
"""
(out / "prove.ys").write_text(script)

start = time.monotonic()
with open(out / "yosys.log", "w") as log:
    result = subprocess.run(["yosys", "-q", "-l", str(out / "full.log"), "-s", str(out / "prove.ys")],
                            stdout=log, stderr=subprocess.STDOUT)
seconds = time.monotonic() - start
text = (out / "full.log").read_text() if (out / "full.log").exists() else ""
if "SAT proof finished - no model found: SUCCESS!" in text:
    verdict = "equal"
elif "SAT proof finished - model found: FAIL!" in text:
    verdict = "not equal"
else:
    verdict = "no answer"
print(f"next_state_sat: {verdict} (yosys exit {result.returncode}) after {seconds:.0f} s, {dropped} cells without "
      f"function dropped")
(out / "status.txt").write_text(f"{verdict}\t{result.returncode}\t{seconds:.0f}\n")
sys.exit({"equal": 0, "not equal": 1}.get(verdict, 2))
