"""Reads a level's settings file, whose lines are plain Tcl 'set' commands."""

import re
from pathlib import Path

LINE = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")


def read(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = LINE.match(line.strip())
        if match:
            name, value = match.groups()
            values[name] = value[1:-1].split() if value.startswith("{") else value
    return values
