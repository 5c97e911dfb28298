#!/bin/sh
# Run one four-state reset simulation and give its verdict line
# Usage: fourstate_check.sh LEVEL LOG EXPECTED -- COMMAND...
# EXPECTED is empty for a clean run, or the output that a bad case must name.

level=$1
log=$2
expected=$3
shift 3
if [ "$1" != "--" ]; then
  echo "usage: $0 LEVEL LOG EXPECTED -- COMMAND..." >&2
  exit 2
fi
shift

mkdir -p "$(dirname "$log")"
start=$(date +%s%N)
status=0
"$@" > "$log" 2>&1 || status=$?
elapsed=$(( ($(date +%s%N) - start) / 1000000 ))

# Details first, then one verdict line
grep -E "^(slice|top) bench:|^$level: " "$log"
verdict=$(grep -oE "FOURSTATE $level (PASS|FAIL).*" "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  verdict="FOURSTATE $level FAIL: no verdict, the run exited with $status (see $log)"
elif [ "$status" -ne 0 ] && [ "${verdict#FOURSTATE $level PASS}" != "$verdict" ]; then
  verdict="FOURSTATE $level FAIL: the run exited with $status after its last check (see $log)"
fi
echo "$verdict ($elapsed ms)"

if [ -z "$expected" ]; then
  [ "${verdict#FOURSTATE $level PASS}" != "$verdict" ]
  exit $?
fi

# A bad case passes only by failing on the output it broke
case "$verdict" in
  "FOURSTATE $level FAIL: unknown "*"$expected "*)
    echo "bad case $level: failed on $expected as expected"
    exit 0
    ;;
esac
echo "bad case $level: did not fail on $expected"
exit 1
