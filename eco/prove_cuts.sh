#!/bin/bash
# Bogor-MDS cone copy with every cut proven

# Usage: prove_cuts.sh PREFIX LIBERTY...
# The cone copy cuts each copied cone at a net of the database whose value
# matches on random vectors. Each round proves every cut against the patched
# synthesis, and a cut that differs is forbidden in the next round.
set -u
cd "$(dirname "$0")/.."
run_dir=$FLOW_RUN_DIR
prefix=$1
shift
work=$run_dir/cut_proof
rm -rf "$work"
mkdir -p "$work"
rm -f "$run_dir/patch.txt" "$run_dir/edits.tcl"
forbidden=$run_dir/forbidden_cuts.txt
: > "$forbidden"

# Write the database's netlist for the proof
VERIFY_ODB=$ECO_START VERIFY_NETLIST=$work/start.v \
    openroad -no_init -exit eco/verify_patch.tcl > "$work/netlist.log" 2>&1 || {
    tail -n 20 "$work/netlist.log"
    echo "cut proof: could not write the netlist of $ECO_START"
    exit 1
}

for round in 1 2 3 4 5 6; do
    # Copy the cones, naming the cuts
    python3 eco/cone_patch.py --start "$run_dir/start.dump" --patched "$run_dir/patched_synth.dump" \
        --liberty "$@" --registers "$run_dir/changed_registers.txt" --prefix "$prefix" \
        --forbid "$forbidden" --cuts "$work/cuts.txt" \
        --report "$work/patch.txt" --edits "$work/edits.tcl" > "$work/cone_$round.log" 2>&1 || {
        tail -n 20 "$work/cone_$round.log"
        echo "cut proof: the cone copy failed in round $round"
        exit 1
    }
    grep -E 'cells added' "$work/cone_$round.log"

    # Prove the cuts against the patched synthesis under the database's names
    python3 eco/synth_names.py --synth "$run_dir/1_synth.v" --registers "$run_dir/changed_registers.txt" \
        --numbered "$work/patch.txt" --out "$work/synthesis.v" > "$work/names_$round.log" 2>&1 || {
        cat "$work/names_$round.log"
        exit 1
    }
    python3 eco/changed_registers.py --release "$work/start.v" --patched "$work/synthesis.v" \
        --nets "$work/cuts.txt" --work "$work/compare" --out "$work/results.txt" --views "$VIEWS_DIR" \
        --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM" --jobs "${FLOW_THREADS:-4}" > "$work/proof_$round.log" 2>&1 || {
        tail -n 20 "$work/proof_$round.log"
        echo "cut proof: the proof did not finish in round $round"
        exit 1
    }
    cuts=$(grep -c . "$work/cuts.txt")
    proven=$(grep -c '^equal ' "$work/results.txt")
    different=$(grep -c '^different ' "$work/results.txt")
    if [ $((proven + different)) -ne "$cuts" ]; then
        echo "cut proof: $cuts cuts but $proven proven and $different different in round $round"
        exit 1
    fi
    echo "cut proof: round $round, $proven of $cuts cuts proven, $different different"
    if [ "$different" -eq 0 ]; then
        cp "$work/patch.txt" "$work/edits.tcl" "$work/cuts.txt" "$run_dir/"
        echo "cut proof: every cut proven in round $round, $(grep -c . "$forbidden") nets forbidden"
        exit 0
    fi
    grep '^different ' "$work/results.txt" | sed 's/^/cut proof: /'
    awk '$1 == "different" {print $3}' "$work/results.txt" >> "$forbidden"
done
echo "cut proof: cuts still differ after round $round"
exit 1
