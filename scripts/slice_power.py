#!/usr/bin/env python3
"""Slice power in the top's sign-off configuration, taken from the slice's recorded sign-off figures."""
import argparse
import csv
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(macro_mw = \{ rtu_slice = )([^ }]*)( \})$", re.MULTILINE)


def recorded_power(record):
    rows = [row for row in csv.DictReader(record.open()) if row["name"] == "rtu_slice" and row["figure"] == "power_mw"]
    if len(rows) != 1:
        sys.exit(f"slice power: {record} holds {len(rows)} rows of rtu_slice power_mw, not one")
    return rows[0]["value"]


def configured_power(text, config):
    matches = LINE.findall(text)
    if len(matches) != 1:
        sys.exit(f"slice power: {config} holds {len(matches)} lines 'macro_mw = {{ rtu_slice = ... }}', not one")
    return matches[0][1]


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["check", "update"])
parser.add_argument("--record", type=Path, default=Path("runs/signoff.csv"))
parser.add_argument("--config", type=Path, default=Path("signoff/paterna_rtu.toml"))
args = parser.parse_args()

recorded = recorded_power(args.record)
text = args.config.read_text()
configured = configured_power(text, args.config)
if float(recorded) <= 0:
    sys.exit(f"slice power: recorded value {recorded} mW is not a power")

if args.action == "update":
    if configured != recorded:
        args.config.write_text(LINE.sub(lambda match: match[1] + recorded + match[3], text))
    print(f"slice power: {args.config} takes rtu_slice at {recorded} mW (was {configured})")
    sys.exit(0)

if configured != recorded:
    print(f"slice power: FAIL, {args.config} takes rtu_slice at {configured} mW, its recorded sign-off gives {recorded} mW")
    sys.exit(1)
print(f"slice power: PASS, {args.config} takes rtu_slice at {recorded} mW as recorded in {args.record}")
