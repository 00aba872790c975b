#!/bin/sh
# Directed sequencer bench: ./tests/unit/front/run_in_seq.sh [RTL_DIR [OUT_DIR]]
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=${1:-$here/../../../rtl}
out=${2:-$here/../../../build/front/in_seq}
mkdir -p "$out"

iverilog -g2012 -s tb_in_seq -o "$out/tb.vvp" "$here/tb_in_seq.v" "$here/cells.v" \
    "$rtl/ilf_clock_gate.v" "$rtl/ilf_in_seq.v"
vvp -n "$out/tb.vvp" > "$out/sim.log"
grep -E "^(PASS|FAIL)|^     " "$out/sim.log"
grep -q "^PASS tb_in_seq" "$out/sim.log"
