#!/bin/bash
# Bogor-MDS proof of a patched database against the patched synthesis

set -u
cd "$(dirname "$0")/.."
run_dir=$FLOW_RUN_DIR
stage=$1
work=$run_dir/verify
rm -rf "$work"
mkdir -p "$work"
rm -f "$run_dir/verify.txt"

# Write the database's netlist
echo "verify: netlist of $stage"
VERIFY_ODB=$run_dir/$stage.odb VERIFY_NETLIST=$work/database.v \
    openroad -no_init -exit eco/verify_patch.tcl > "$work/netlist.log" 2>&1 || {
    tail -n 20 "$work/netlist.log"
    echo "verify: could not write the netlist of $stage"
    exit 1
}
grep '^verify:' "$work/netlist.log"

# Name the synthesized registers as the database does
python3 eco/synth_names.py --synth "$run_dir/1_synth.v" --registers "$run_dir/changed_registers.txt" \
    --numbered "$run_dir/patch.txt" --out "$work/synthesis.v" || exit 1

# Compare them register by register and judge the list
python3 eco/changed_registers.py --release "$work/synthesis.v" --patched "$work/database.v" \
    --work "$work/compare" --out "$work/comparison.txt" --views "$VIEWS_DIR" \
    --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM" --jobs "${FLOW_THREADS:-4}" > "$work/compare.log" 2>&1 || {
    tail -n 20 "$work/compare.log"
    echo "verify: the comparison did not finish"
    exit 1
}
grep -E '^eco_registers: [0-9]+ (points|registers)|the sweep' "$work/compare.log"
python3 eco/verify_patch.py "$work/comparison.txt" | tee "$work/verdict.txt"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] && cp "$work/verdict.txt" "$run_dir/verify.txt"
exit "$status"
