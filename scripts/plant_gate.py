#!/usr/bin/env python3
"""Copy a flat netlist with one logic gate changed, found behind the D pin of a named register."""
import argparse
import json
import re
import sys

# Twins with the same pins and another function
TWINS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2",
         "AND3": "OR3", "OR3": "AND3"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", required=True, help="RTL name of a register bit, such as u_stack.pop_child[0]")
parser.add_argument("--kit", required=True)
parser.add_argument("--depth", type=int, default=6)
arguments = parser.parse_args()

kit = json.loads(open(arguments.kit).read())
cells = set()
for library in kit["libs"]["SS"]:
    cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", open(library).read(), re.M))

text = open(arguments.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
drivers = {}
register = None
for match in instance.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    for pin in ("Y", "CON", "SN"):
        if pin in pins:
            drivers[pins[pin]] = (match, cell, name, pins)
    if name.lstrip("\\").startswith(arguments.register + "$"):
        register = (cell, name, pins)
if register is None:
    sys.exit(f"plant_gate: no register {arguments.register} in {arguments.netlist}")

# Walk back from D through buffers and inverters to the first gate that has a twin
net = register[2].get("D")
for step in range(arguments.depth):
    if net not in drivers:
        sys.exit(f"plant_gate: {net} behind {arguments.register} has no gate driver")
    match, cell, name, pins = drivers[net]
    function, _, rest = cell.partition("x")
    twin = TWINS.get(function)
    if twin and twin + "x" + rest in cells:
        break
    if not (function.startswith("INV") or function.startswith("BUF")) or "A" not in pins:
        sys.exit(f"plant_gate: {name} ({cell}) behind {arguments.register} has no twin")
    net = pins["A"]
else:
    sys.exit(f"plant_gate: no gate with a twin within {arguments.depth} steps of {arguments.register}")

new_cell = twin + "x" + rest
text = text[:match.start(1)] + new_cell + text[match.end(1):]
open(arguments.output, "w").write(text)
print(f"plant_gate: {name} ({cell}, behind {arguments.register}) changed to {new_cell}")
