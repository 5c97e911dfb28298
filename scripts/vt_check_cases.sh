#!/bin/bash
# Runs the Vt check on its own cases: the good one must pass and every bad one must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/vt_check}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
status=0

expect() {
    local want=$1
    shift
    "$python" scripts/vt_check.py "$@"
    local got=$?
    local wanted_code=0
    if [ "$want" = fail ]; then
        wanted_code=1
    fi
    if [ $got -ne $wanted_code ]; then
        echo "vt_check_cases: expected $want on $*"
        status=1
    fi
}

# A layout whose SLVT inverter was renamed as RVT, so only its implant layer gives it away
"$python" - "$out/renamed_slvt.gds" <<'PY'
import os, sys
import klayout.db as db
kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_")
layout = db.Layout()
layout.read(kit + "R_220121a.gds")
layout.read(kit + "SL_220121a.gds")
layout.cell("INVx1_ASAP7_75t_SL").name = "INVx1_ASAP7_75t_R_copy"
top = layout.create_cell("renamed_slvt")
for step, name in enumerate(["INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R_copy"]):
    top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(step * 4000, 0)))
for cell in [cell for cell in layout.each_cell() if cell.is_top() and cell.name != "renamed_slvt"]:
    layout.delete_cell(cell.cell_index())
layout.write(sys.argv[1])
PY

expect pass tests/cases/vt_check/good.v
expect fail tests/cases/vt_check/slvt.v
expect fail tests/cases/vt_check/low_rvt.v
expect fail "$out/renamed_slvt.gds"
exit $status
