#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run one or all of its runs
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/run_bench.sh [--dut FILE]... [--cases DIR] [--threads N] [--no-build] [RUN]...

RUN is one plusargs entry, for example '+test=stalls +seed=2'. Without RUN, every
entry of bench.plusargs in design.json is run. --dut replaces the RTL and the
local cell and macro models by the given files, and --cases reads the vectors
from DIR instead of tests/cases. Logs are kept in build/tb/.
EOF
    exit 1
}

out=build/tb
threads=2
build=1
dut=()
cases=""
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --dut) dut+=("$2"); shift 2 ;;
        --cases) cases="$2"; shift 2 ;;
        --threads) threads="$2"; shift 2 ;;
        --no-build) build=0; shift ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) runs+=("$1"); shift ;;
    esac
done

if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ ${#dut[@]} -eq 0 ]; then
    dut=(rtl/*.v tests/sim/*.v)
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# build
mkdir -p "$out"
if [ "$build" = 1 ]; then
    rm -rf "$out/obj"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Irtl -Itb \
            --top-module ilf_tb --Mdir "$out/obj" -o ilf_tb -j "$threads" \
            "${dut[@]}" tb/ilf_tb.sv > "$out/build.log" 2>&1; then
        grep -m 5 '%Error' "$out/build.log"
        echo "bench build failed, see $out/build.log"
        exit 1
    fi
fi

# runs
failed=0
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    args=($run)
    [ -n "$cases" ] && args+=("+cases=$cases")
    start=$(date +%s%N)
    "$out/obj/ilf_tb" +verilator+seed+1 "${args[@]}" "+period_ns=$period" > "$log" 2>&1
    code=$?
    elapsed=$((($(date +%s%N) - start) / 1000000))
    total=$((total + elapsed))
    seconds=$(printf '%d.%01d' $((elapsed / 1000)) $((elapsed % 1000 / 100)))
    verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|%Fatal|readmem file not found' "$log"; then
        failed=$((failed + 1))
        printf '%-28s FAIL %5s s  %s\n' "$name" "$seconds" "$(grep -m 1 '^ERROR' "$log")"
    else
        printf '%-28s pass %5s s\n' "$name" "$seconds"
    fi
done
printf '%d runs, %d failed, %d.%d s in all\n' "${#runs[@]}" "$failed" $((total / 1000)) $((total % 1000 / 100))
[ "$failed" -eq 0 ]
