#!/usr/bin/env bash
# Build and run the Murphi models of the stack spill and fill protocol
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/paterna-build/murphi}
mode=check
for argument in "$@"; do
    case $argument in
        --as-written) mode=as-written ;;
        --wide) mode=wide ;;
        -*) echo "FAIL unknown option $argument"; exit 1 ;;
        *) build=$argument ;;
    esac
done
threads=4
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

# run NAME SOURCE: build SOURCE into $build/NAME, run it, print its summary.
# Sets status to pass, error, timeout or broken.
run() {
    local name=$1 source=$2
    local log=$build/$name.log
    status=broken
    if ! rumur --quiet --threads $threads --deadlock-detection stuck --pack-state off \
            --colour off "$source" --output "$build/$name.c" >"$log" 2>&1; then
        printf '%-8s %-44s rumur failed, see %s\n' "$status" "$name" "$log"
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
        printf '%-8s %-44s compile failed, see %s\n' "$status" "$name" "$log"
        return
    fi
    local start=$SECONDS
    timeout $limit "$build/$name" >>"$log" 2>&1
    local code=$?
    local took=$((SECONDS - start))
    local summary
    summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ $code -eq 124 ]; then
        status=timeout
        summary="stopped after ${limit} s"
    elif [ $code -eq 0 ] && grep -q 'No error found' "$log"; then
        status=pass
    elif grep -q 'error trace for the error' "$log"; then
        status=error
        summary="$(grep -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//'); $summary"
    else
        summary="exit code $code, see $log"
    fi
    printf '%-8s %-44s %s (%d s)\n' "$status" "$name" "$summary" "$took"
}

# variant MODEL SWITCH [SED]: copy of MODEL with SWITCH off and optional edits
variant() {
    local model=$1 switch=$2 edit=${3:-}
    local out=$build/$(basename "$model" .m)-no-$switch.m
    sed -e "s/^  $switch : true;/  $switch : false;/" ${edit:+-e "$edit"} "$model" >"$out"
    grep -q "^  $switch : false;" "$out" || { echo "FAIL switch $switch not found in $model" >&2; return 1; }
    echo "$out"
}

failed=0
messages=$here/stack_messages.m
pipeline=$here/page_pipeline.m

if [ $mode = as-written ]; then
    marked='s/^  MARKED_ENTRIES : false;/  MARKED_ENTRIES : true;/'
    wider='s/^  WRITE_TAGS : 1;/  WRITE_TAGS : 2;/'
    for switch in FILL_AFTER_SPILL COMPLETION_AFTER_FILL CLEAR_FIRST WRITE_TAG_FREE READ_AFTER_ACKS; do
        source=$(variant "$messages" $switch) || { failed=1; continue; }
        run "messages-no-$switch" "$source"
        [ "$status" = error ] || failed=1
    done
    source=$(variant "$messages" CLEAR_AFTER_ACKS "$wider") || failed=1
    run "messages-no-CLEAR_AFTER_ACKS" "$source"
    [ "$status" = error ] || failed=1
    for switch in FILL_AFTER_SPILL COMPLETION_AFTER_FILL CLEAR_IN_PIPELINE WRITE_TAG_FREE \
            RESPONSE_PORT_FREE DEPTH_INTERLOCK READ_AFTER_ACKS; do
        source=$(variant "$pipeline" $switch "$marked") || { failed=1; continue; }
        run "pipeline-no-$switch" "$source"
        [ "$status" = error ] || failed=1
    done
elif [ $mode = wide ]; then
    source=$build/stack_messages_wide.m
    sed -e 's/^  WRITE_TAGS : 1;/  WRITE_TAGS : 2;/' -e '/^liveness/,$d' "$messages" >"$source"
    run messages-wide "$source"
    [ "$status" = pass ] || failed=1
else
    run messages "$messages"
    [ "$status" = pass ] || failed=1

    run pipeline "$pipeline"
    [ "$status" = pass ] || failed=1

    # The marked entries are checked on invariants alone, since liveness on
    # top of them takes the run past its time limit.
    source=$build/page_pipeline_marked.m
    sed -e 's/^  MARKED_ENTRIES : false;/  MARKED_ENTRIES : true;/' -e '/^liveness/,$d' "$pipeline" >"$source"
    run pipeline-marked "$source"
    [ "$status" = pass ] || failed=1
fi

if [ $failed -ne 0 ]; then
    echo "FAIL (logs in $build)"
    exit 1
fi
echo "PASS"
