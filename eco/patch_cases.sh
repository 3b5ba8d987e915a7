#!/bin/bash
# Bogor-MDS ECO 1 patch and sizing on bad inputs

set -u
cd "$(dirname "$0")/.."
run_dir=$FLOW_RUN_DIR
out=$run_dir/patch_cases
rm -rf "$out"
mkdir -p "$out"
failures=0

# Expect a command to fail with a message
expect_failure() {
    local name=$1 says=$2
    shift 2
    echo "patch_cases: $name"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$says" "$out/$name.log"; then
        echo "patch_cases: $name fails as expected ($says)"
    else
        echo "patch_cases: $name gave status $status without '$says', see $out/$name.log"
        failures=$((failures + 1))
    fi
}

# Cone copy with a register missing from the list
grep -v 'nodes\[198\]' "$run_dir/changed_registers.txt" > "$out/registers_missing.txt"
expect_failure missing_register "which $out/registers_missing.txt lacks" \
    python3 eco/cone_patch.py --start "$run_dir/start.dump" --patched "$run_dir/patched_synth.dump" \
    --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" "$VIEWS_DIR/*.lib" \
    --registers "$out/registers_missing.txt" --report "$out/missing_register.txt"

# Cone copy with a change that is neither a register nor a macro
{ cat "$run_dir/changed_registers.txt"; echo "changed     cell        u_mbist.u_start_gate  clk  ENA"; } > "$out/registers_cell.txt"
expect_failure changed_cell "lists a change that is neither a register nor a macro" \
    python3 eco/cone_patch.py --start "$run_dir/start.dump" --patched "$run_dir/patched_synth.dump" \
    --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" "$VIEWS_DIR/*.lib" \
    --registers "$out/registers_cell.txt" --report "$out/changed_cell.txt"

# Sizing held to a setup that no threshold swap reaches
cp "$run_dir/4_repaired.odb" "$out/case_hit.odb"
cp "$run_dir/4_repaired.spef" "$out/case_hit.spef"
cp "$run_dir/repaired_cells.txt" "$out/repaired_cells.txt"
expect_failure hit_out_of_reach "stays below release 1.1's" \
    env FLOW_RUN_DIR="$out" ECO_SIZING_STAGE=case_hit ECO_HIT_LIMITS="999 999" \
    openroad -threads 1 -no_init -exit eco/hit_sizing.tcl

echo "patch_cases: $failures cases gave another result"
[ $failures -eq 0 ]
