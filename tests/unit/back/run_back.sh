#!/bin/sh
# Build the back's unit bench in Verilator and run it on model cases.
# usage: tests/unit/back/run_back.sh [CASE ...]   (default: basic)
# REGEN=1 rewrites the vectors, LATENCY sets the parameter, QUEUE the bench's
# queue limit, TRACE=+trace writes a stage trace for check_trace.py, and
# PLUSARGS passes more plusargs (+early, +ready_delay=N, +fin_wait=N).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/back
bench=$root/tests/unit/back
latency=${LATENCY:-1}

mkdir -p "$build/sim"
sed "s|^|$root/|" "$bench/files.f" > "$build/sim/files.f"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-LATCH -Wno-MULTIDRIVEN \
    -Wno-UNOPTFLAT -Wno-CASEINCOMPLETE -Wno-INITIALDLY -Wno-BLKANDNBLK \
    -I"$root/rtl" -f "$build/sim/files.f" "$bench/cell_models.v" "$bench/tb_back.v" \
    -GLATENCY="$latency" --top-module tb_back --Mdir "$build/sim/obj_$latency" -o tb_back \
    > "$build/sim/build_$latency.log" 2>&1

status=0
for name in ${*:-basic}; do
    if [ -n "$REGEN" ] || [ ! -f "$build/vectors/$name/flt.hex" ]; then
        python3 "$bench/gen_back_vectors.py" "$name" --out "$build/vectors"
    fi
    "$build/sim/obj_$latency/tb_back" +case="$build/vectors/$name" $TRACE ${QUEUE:+"+queue=$QUEUE"} $PLUSARGS | tee "$build/sim/$name.log"
    grep -q "^PASS" "$build/sim/$name.log" || status=1
done
exit $status
