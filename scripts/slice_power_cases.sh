#!/bin/bash
# Runs the slice power check on its own cases: the matching one must pass and every bad one must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/slice_power}
mkdir -p "$out"
status=0

expect() {
    local want=$1
    shift
    python3 scripts/slice_power.py check "$@"
    local got=$?
    if { [ "$want" = pass ] && [ $got -ne 0 ]; } || { [ "$want" = fail ] && [ $got -ne 1 ]; }; then
        echo "slice_power_cases: expected $want on $*"
        status=1
    fi
}

# Configuration that agrees with the record
python3 - "$out" <<'PY'
import csv, re, sys
from pathlib import Path
out = Path(sys.argv[1])
rows = list(csv.DictReader(open("runs/signoff.csv")))
value = next(row["value"] for row in rows if row["name"] == "rtu_slice" and row["figure"] == "power_mw")
text = Path("signoff/paterna_rtu.toml").read_text()
line = re.compile(r"^(macro_mw = \{ rtu_slice = )[^ }]*( \})$", re.MULTILINE)
(out / "agreeing.toml").write_text(line.sub(lambda match: match[1] + value + match[2], text))

# Stale value of release 1.0
(out / "stale.toml").write_text(line.sub(lambda match: match[1] + "37.7" + match[2], text))

# Slice power left out of the configuration
(out / "missing.toml").write_text(line.sub("", text))

# Record without the slice's power
with open(out / "no_power.csv", "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=["name", "figure", "value"])
    writer.writeheader()
    writer.writerows(row for row in rows if row["figure"] != "power_mw")
PY

expect pass --config "$out/agreeing.toml"
expect fail --config "$out/stale.toml"
expect fail --config "$out/missing.toml"
expect fail --config "$out/agreeing.toml" --record "$out/no_power.csv"
exit $status
