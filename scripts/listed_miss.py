#!/usr/bin/env python3
"""Exit 0 when a failed own check is listed in signoff/pending, 1 otherwise."""
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit("usage: listed_miss.py KEY")
key = sys.argv[1]
pending = Path(__file__).resolve().parent.parent / "signoff" / "pending"
rows = pending.read_text().splitlines() if pending.exists() else []
for row in rows:
    fields = row.split(None, 1)
    if fields and fields[0] == key:
        print(f"listed miss {key}: {fields[1] if len(fields) > 1 else ''}")
        sys.exit(0)
print(f"{key} failed and is not listed in signoff/pending")
sys.exit(1)
