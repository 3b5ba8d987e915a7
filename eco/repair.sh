#!/bin/bash
# Bogor-MDS ECO timing rounds on the routed patch

set -u
flow_dir=$(cd "$(dirname "$0")/../flow" && pwd)
eco_dir=$(cd "$(dirname "$0")" && pwd)
run_dir=$FLOW_RUN_DIR
logs=$run_dir/logs
threads=$FLOW_THREADS
rounds=4

# Extract a stage and time the four modes at SS and FF
check_stage() {
    local stage=$1 round=$2
    FLOW_EXTRACT_SOURCE=$stage openroad -threads 1 -no_init -exit "$flow_dir/extract.tcl" \
        > "$logs/extract_$stage.log" 2>&1 || { tail -n 20 "$logs/extract_$stage.log"; return 2; }
    local pids=()
    for mode in func shift capture mbist; do
        for corner in SS FF; do
            FLOW_CHECK_SOURCE=$stage FLOW_MODE=$mode FLOW_CORNER=$corner \
                openroad -threads 1 -no_init -exit "$flow_dir/eco_check.tcl" \
                > "$logs/eco_check_${mode}_$corner.log" 2>&1 &
            pids+=($!)
            if [ ${#pids[@]} -eq "$threads" ]; then
                wait "${pids[@]}"
                pids=()
            fi
        done
    done
    wait "${pids[@]}"
    mkdir -p "$logs/round$round"
    cp "$logs"/eco_check_*.log "$logs/round$round/"
    bash "$flow_dir/eco_verdict.sh" "$logs"
    local verdict=$?

    # Count the pins over the slew limit, which the timing checks pass
    ECO_SLEW_SOURCE=$stage openroad -threads 1 -no_init -exit "$eco_dir/slew_check.tcl" \
        > "$logs/slew_$stage.log" 2>&1 || { tail -n 20 "$logs/slew_$stage.log"; return 2; }
    local over
    over=$(sed -n 's/^flow: slew .* \([0-9][0-9]*\) pins over the limit.*/\1/p' "$logs/slew_$stage.log")
    if [ -z "$over" ]; then
        echo "eco: the slew check of $stage could not be read"
        return 2
    fi
    grep '^flow: slew' "$logs/slew_$stage.log"
    if [ "$verdict" -ne 0 ]; then
        return $verdict
    fi
    [ "$over" -eq 0 ]
}

stage=3_routed
cells=$ECO_CELLS
for round in $(seq 1 $rounds); do
    echo "eco: round $round checks $stage"
    check_stage $stage $round
    status=$?
    if [ $status -eq 0 ]; then
        echo "eco: $stage met setup, hold and slew in every mode at SS and FF in round $round"
        cp "$run_dir/$stage.odb" "$run_dir/4_repaired.odb"
        cp "$run_dir/$stage.spef" "$run_dir/4_repaired.spef"
        cp "$run_dir/$cells" "$run_dir/repaired_cells.txt"

        # Hold setup into the hit registers to release 1.1's (ECO 1 only)
        if [ "${ECO_HIT_CHECK:-1}" = 1 ]; then
            HIT_ODB=$ECO_START HIT_SPEF=$(dirname "$ECO_START")/5_eco.spef \
                openroad -threads 1 -no_init -exit "$eco_dir/hit_timing.tcl" > "$logs/hit_release.log" 2>&1 || {
                tail -n 20 "$logs/hit_release.log"; exit 1; }
            limits=$(sed -n 's/^hit: setup into predict_[01]_hit at SS \(-\{0,1\}[0-9.]*\) ps.*/\1/p' "$logs/hit_release.log" | paste -sd' ')
            if [ "$(echo "$limits" | wc -w)" -ne 2 ]; then
                echo "eco: can't read release 1.1's setup into the hit registers from $logs/hit_release.log"
                exit 1
            fi
            ECO_SIZING_STAGE=4_repaired ECO_HIT_LIMITS="$limits" \
                openroad -threads 1 -no_init -exit "$eco_dir/hit_sizing.tcl" > "$logs/hit_sizing.log" 2>&1 || {
                tail -n 20 "$logs/hit_sizing.log"; exit 1; }
            grep '^ECO:' "$logs/hit_sizing.log"
            if ! grep -q '^ECO: 0 cells swapped' "$logs/hit_sizing.log"; then
                check_stage 4_repaired "$round-sized" || { echo "eco: the swapped thresholds miss a check"; exit 1; }
            fi
        fi
        exit 0
    elif [ $status -ne 1 ]; then
        echo "eco: the checks of round $round could not be read"
        exit 1
    fi
    if [ "$round" -eq $rounds ]; then
        break
    fi

    # Size new and touched cells, add hold cells on new paths, and route them
    echo "eco: round $round repairs, log in $logs/repair_$round.log"
    ECO_REPAIR_SOURCE=$stage ECO_REPAIR_TARGET=3_repaired_$round ECO_CELLS=$cells \
        openroad -threads "$threads" -no_init -exit "$eco_dir/repair.tcl" > "$logs/repair_$round.log" 2>&1 || {
        tail -n 20 "$logs/repair_$round.log"; exit 1; }
    grep -E '^flow:|^ECO:' "$logs/repair_$round.log"
    if grep -q '^ECO: 0 cells changed' "$logs/repair_$round.log"; then
        echo "eco: round $round changed nothing and still misses"
        exit 1
    fi
    bash "$eco_dir/route.sh" 3_repaired_$round 3_routed_$round repaired_nets_$round.txt || exit 1
    cells=3_repaired_${round}_cells.txt
    stage=3_routed_$round
done
echo "eco: the last round still misses"
exit 1
