#!/bin/sh
# Equivalence of a stitched netlist with the RTL that synthesis read
# usage: equivalence.sh FOLDER NETLIST STAGES RTL_FOLDER
set -u
folder=$1
netlist=$2
stages=$3
rtl=$4

# eqcheck refuses a path through a symbolic link and inputs in its own folder.
case "$folder" in
    /*) ;;
    *) echo "equivalence.sh: $folder must be an absolute path"; exit 1 ;;
esac
rm -rf "$folder" && mkdir -p "$folder/in" || exit 1

# reference without the scan outputs
libs=""
for lib in $LIB_FILES; do
    libs="$libs --lib $lib"
done
gatesyn ref --top "$DESIGN_NAME" $libs --remove-port scan_out --findings "$folder/in/reference.findings" \
    -o "$folder/in/reference.v" "$rtl"/*.v > "$folder/reference.log" 2>&1 || {
    tail -n 5 "$folder/reference.log"
    exit 1
}

# netlist with the scan outputs turned into wires
sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
    -e "/^module $DESIGN_NAME/,/);/s/ *scan_out,\{0,1\}//" "$netlist" > "$folder/in/netlist.v"
cp -r "$stages" "$folder/in/stages"

# An x, an undriven net or a full or parallel case in the RTL lets the netlist take any value there.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/reference.findings"; then
    golden_x=dont_care
else
    golden_x=free
fi

{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_NAME'"
    echo "verilog_design2_top: '$DESIGN_NAME'"
    echo "liberty_files: [$(echo $LIB_FILES | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [clk, reg_clk]"
    # With two clocks the control rule would refuse the register-port crossing.
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $NUM_CORES"
    echo "budget_wall_s: $EQUIVALENCE_BUDGET"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

# The budget ends the search; the outer limit catches a checker that does not stop.
start=$(date +%s)
(cd "$folder" && timeout $((EQUIVALENCE_BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
grep -E 'Verdict|Found difference|suspect' "$folder/eqcheck.out" | head -8
echo "equivalence: exit $status after $(($(date +%s) - start)) s"

# Only exit 0 is a proof. 2 (no answer) and a time-out fail like a difference.
exit $status
