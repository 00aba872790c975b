#!/bin/sh
# Every run of the front's unit bench, two at a time, then the directed sequencer bench,
# or the runs given as arguments (each a quoted "NAME PARAMETER=VALUE ..."); prints one
# line per run
cd "$(dirname "$0")/../../.."
for name in basic filters_off edges sizes workload ctb_mix framing long_edge first_flags; do
    python3 tests/unit/front/make_vectors.py "$name" > /dev/null
done
export VECTORS_READY=1

runs="basic
basic STALL=4
basic STALL=10
basic RESET_AT=5000
basic GAP_AT=4000
filters_off
edges
edges STALL=4
edges STALL=10
edges RESET_AT=7777
sizes
workload
workload GAP_AT=30000
ctb_mix
ctb_mix STALL=4
ctb_mix STALL=10
ctb_mix RESET_AT=20011
framing
framing STALL=4
framing STALL=10
framing RESET_AT=6000
long_edge
first_flags"
if [ $# -gt 0 ]; then
    runs=$(printf '%s\n' "$@")
fi

status=0
report() {
    if wait "$1"; then
        echo "pass  $2"
    else
        echo "FAIL  $2"
        status=1
    fi
}

echo "$runs" | {
    while read -r first; do
        read -r second || second=""
        tests/unit/front/run.sh $first > /dev/null 2>&1 &
        first_pid=$!
        if [ -n "$second" ]; then
            tests/unit/front/run.sh $second > /dev/null 2>&1 &
            second_pid=$!
        fi
        report $first_pid "$first"
        [ -n "$second" ] && report $second_pid "$second"
    done
    exit $status
}
status=$?

# directed sequencer bench, which needs no case vectors
if [ $# -eq 0 ]; then
    if tests/unit/front/run_in_seq.sh > /dev/null 2>&1; then
        echo "pass  in_seq"
    else
        echo "FAIL  in_seq"
        status=1
    fi
fi
exit $status
