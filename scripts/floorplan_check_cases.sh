#!/bin/bash
# Runs the floorplan check on its own cases: each must fail with the lines that name its fault.
set -uo pipefail
cd "$(dirname "$0")/.."
kit=${1:-build/kit/kit.json}
cases=tests/cases/floorplan_check
status=0

expect_fail() {
    local name=$1
    shift
    local output
    output=$(python3 scripts/floorplan_check.py "$@")
    local got=$?
    echo "$output"
    if [ $got -ne 1 ]; then
        echo "floorplan_check_cases: $name exited $got, not 1"
        status=1
    fi
    for line in "${expected[@]}"; do
        if ! grep -q "^FAIL $line:" <<<"$output"; then
            echo "floorplan_check_cases: $name did not fail '$line'"
            status=1
        fi
    done
}

# Slices all in R0, with both box buses of each column over the same half of its lower slice
expected=("slice orientations" "box bus halves")
expect_fail top_orientations paterna_rtu $cases/top_orientations.def --plan $cases/top_orientations.json \
    --settings flow/paterna_rtu.settings.tcl --kit "$kit" --lef $cases/rtu_slice.lef --stage floorplan

# A slice whose outline was sized from the synthesized area, 53.8% at placement against 52%
scratch=$(mktemp -d)
python3 $cases/synth_outline.py "$scratch"
expected=("utilization")
expect_fail synth_outline rtu_slice "$scratch/synth_outline.def" --plan "$scratch/synth_outline.json" \
    --settings flow/rtu_slice.settings.tcl --kit "$kit"
rm -rf "$scratch"

if [ $status -eq 0 ]; then
    echo "floorplan_check_cases: every case failed as it should"
fi
exit $status
