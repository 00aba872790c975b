#!/bin/sh
# Build and run the control group's unit testbenches with Icarus Verilog.
# Usage: run.sh [RTL_DIR [OUT_DIR [SEED]]]
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=${1:-$here/../../../rtl}
out=${2:-$here/../../../build/ctrl}
seed=${3:-1}
mkdir -p "$out"

iverilog -g2005 -o "$out/tb_ilf_regs.vvp" "$here/tb_ilf_regs.v" "$here/icg_model.v" \
    "$rtl/ilf_regs.v" "$rtl/ilf_regs_port.v" "$rtl/ilf_regs_word.v" \
    "$rtl/ilf_sync.v" "$rtl/ilf_clock_gate.v"
iverilog -g2005 -o "$out/tb_ilf_progress.vvp" "$here/tb_ilf_progress.v" "$here/icg_model.v" \
    "$rtl/ilf_progress.v" "$rtl/ilf_clock_gate.v"

status=0
for bench in tb_ilf_regs tb_ilf_progress; do
    vvp -n "$out/$bench.vvp" "+seed=$seed" > "$out/$bench.log" || true
    grep -E "^(PASS|FAIL)" "$out/$bench.log" | tail -n 40
    grep -q "^PASS $bench" "$out/$bench.log" || status=1
done
exit $status
