#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/../.."
CHECK_NAME="reset x"
source scripts/sim/common.sh
start=$SECONDS

# RTL_DIR runs the check on another copy of the RTL, such as a patched one
RTL_DIR=${RTL_DIR:-rtl}
folder=$SIM_BUILD/reset
mkdir -p "$folder"

require_tool iverilog
require_tool vvp
require_tool python3
require_file design.json
require_file "$CELL_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Take the RTL files from the design description
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL files"
sources=()
for file in "${rtl_files[@]}"; do
    file=$RTL_DIR/${file#rtl/}
    require_file "$file"
    sources+=("$file")
done
progress "${#sources[@]} RTL files from $RTL_DIR, macro models from model/"

# Compile
# The package comes first because the macro models call it. The RTL
# instantiates the clock-gate cell, whose model is the platform's. Files
# without a timescale get 1ns/1ps, because the register file model compares
# the times of its read and write edges, which at the default unit of one
# second all fall at time 0.
progress "compiling with $(iverilog -V 2>&1 | head -n 1)"
echo '+timescale+1ns/1ps' > "$folder/timescale.f"
iverilog -g2012 -c "$folder/timescale.f" -o "$folder/reset_x.vvp" -s reset_x_tb tb/macro_fault_pkg.sv "${sources[@]}" \
    model/fakeram7_256x32.sv model/fakeregfile_64x64.sv \
    "$CELL_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v" scripts/sim/reset_x_tb.sv > "$folder/compile.log" 2>&1
compile_status=$?
progress "$(grep -c 'sorry' "$folder/compile.log") 'sorry' notes from iverilog, see $folder/compile.log"
if [ $compile_status -ne 0 ]; then
    # List each source line that iverilog rejects, once
    grep -E '^[^ :]+:[0-9]+: (error|syntax error)' "$folder/compile.log" | cut -d: -f1,2 | sort -u -t: -k1,1 -k2,2n \
        > "$folder/rejected.txt"
    while IFS=: read -r file line; do
        echo "$CHECK_NAME: rejected $file:$line: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
    done < "$folder/rejected.txt"
    grep -m 1 -E 'error' "$folder/compile.log"
    fail "iverilog rejected $(wc -l < "$folder/rejected.txt") source lines"
fi

# Run from the all-X start
progress "running, log in $folder/run.log"
timeout 600 vvp -n "$folder/reset_x.vvp" > "$folder/run.log" 2>&1
run_status=$?
grep -vE '^ERROR|finish called' "$folder/run.log"
grep -m 20 '^ERROR' "$folder/run.log"

# Judge
progress "wall time $((SECONDS - start)) s"
if [ $run_status -eq 0 ] && grep -q '^BENCH PASS' "$folder/run.log"; then
    echo "RESET X PASS"
    exit 0
fi
echo "RESET X FAIL"
exit 1
