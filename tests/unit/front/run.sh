#!/bin/sh
# Front unit bench on one case: ./tests/unit/front/run.sh basic
set -e
case_name=${1:-basic}
out=build/front/$case_name

python3 tests/unit/front/make_vectors.py "$case_name"
iverilog -g2012 -s tb_front -P tb_front.CASE_DIR=\"$out\" -o "$out/tb.vvp" \
    tests/unit/front/tb_front.v $(cat tests/unit/front/files.f)
vvp -n "$out/tb.vvp" | tee "$out/sim.log" | grep -v "tail"
grep -q "^PASS" "$out/sim.log"
