#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.S)
if not header:
    sys.exit(f"drop_port: module {arguments.top} not found")

names = [name.strip() for name in header.group(1).split(",")]
body_start = header.end()
for port in arguments.port:
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {arguments.top}")
    names.remove(port)
    declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port))
    found = declaration.search(text, body_start)
    if not found:
        sys.exit(f"drop_port: no output declaration of {port}")
    text = text[:found.start()] + "wire " + (found.group(1) or "") + port + ";" + text[found.end():]

new_header = "module %s(%s);" % (arguments.top, ", ".join(names))
text = text[:header.start()] + new_header + text[header.end():]
open(arguments.output, "w").write(text)
