#!/bin/sh
# Front unit bench on one case: ./tests/unit/front/run.sh basic [STALL=4] [RESET_AT=5000] [GAP_AT=4000]
set -e
case_name=${1:-basic}
shift || true
vectors=build/front/$case_name
run=$case_name
parameters=""
for setting in "$@"; do
    parameters="$parameters -P tb_front.$setting"
    run="${run}_$(echo "$setting" | tr 'A-Z=' 'a-z_')"
done
out=build/front/runs/$run
mkdir -p "$out"

# run_all.sh writes the vectors once and sets VECTORS_READY, so that runs in parallel
# do not rewrite them under each other.
[ -n "$VECTORS_READY" ] && [ -f "$vectors/dbl.hex" ] || python3 tests/unit/front/make_vectors.py "$case_name"
iverilog -g2012 -s tb_front -P tb_front.CASE_DIR=\"$vectors\" -P tb_front.OUT_DIR=\"$out\" $parameters \
    -o "$out/tb.vvp" tests/unit/front/tb_front.v $(cat tests/unit/front/files.f)
vvp -n "$out/tb.vvp" > "$out/sim.log"
grep -v "tail\|taken" "$out/sim.log"
grep -q "^PASS" "$out/sim.log"
