#!/bin/bash
# Bogor-MDS ECO rounds on the routed database

set -u
flow_dir=$(cd "$(dirname "$0")" && pwd)
run_dir=$FLOW_RUN_DIR
logs=$run_dir/logs
threads=$FLOW_THREADS
rounds=3
mkdir -p "$logs"

# Run one openroad script with its own log
run_openroad() {
    local script=$1 log=$2 count=$3
    shift 3
    env "$@" openroad -threads "$count" -no_init -exit "$flow_dir/$script.tcl" > "$log" 2>&1
}

# Time one mode at one corner on the extracted ECO result
check_mode() {
    local mode=$1 corner=$2
    run_openroad eco_check "$logs/eco_check_${mode}_$corner.log" 1 \
        FLOW_CHECK_SOURCE=5_eco FLOW_MODE="$mode" FLOW_CORNER="$corner"
}

source=5_eco_source
cp "$run_dir/5_route.odb" "$run_dir/$source.odb"
cp "$run_dir/5_route.spef" "$run_dir/$source.spef"
for round in $(seq 1 $rounds); do
    # Repair, legalize and route the changed nets
    echo "flow: ECO round $round, log in $logs/eco_round$round.log"
    run_openroad eco "$logs/eco_round$round.log" $threads FLOW_ECO_SOURCE=$source FLOW_ECO_ROUND="$round"
    status=$?
    grep -E '^flow:|^ECO: [0-9]+ ' "$logs/eco_round$round.log"

    # Route the whole block when the incremental route can't finish clean
    if [ $status -eq 3 ]; then
        echo "flow: ECO round $round routes the whole block, log in $logs/eco_route$round.log"
        run_openroad eco_route "$logs/eco_route$round.log" $threads || {
            tail -n 20 "$logs/eco_route$round.log"; exit 1; }
        grep -E '^flow:' "$logs/eco_route$round.log"
    elif [ $status -ne 0 ]; then
        tail -n 20 "$logs/eco_round$round.log"
        exit 1
    fi

    # Extract the result in a session of its own
    run_openroad extract "$logs/eco_extract$round.log" 1 FLOW_EXTRACT_SOURCE=5_eco || {
        tail -n 20 "$logs/eco_extract$round.log"; exit 1; }

    # Time the four sign-off modes at SS and FF, four sessions at a time
    pids=()
    for mode in func shift capture mbist; do
        for corner in SS FF; do
            check_mode $mode $corner &
            pids+=($!)
            if [ ${#pids[@]} -eq $threads ]; then
                wait "${pids[@]}"
                pids=()
            fi
        done
    done
    wait "${pids[@]}"

    # Judge the round from its check logs
    # flow/eco_verdict.sh exits 1 on a miss and 2 on a log that it can't read,
    # which stops the stage.
    verdict=$(bash "$flow_dir/eco_verdict.sh" "$logs")
    status=$?
    echo "$verdict"
    if [ $status -eq 0 ]; then
        echo "flow: ECO met setup and hold in every mode at SS and FF in round $round"
        exit 0
    elif [ $status -ne 1 ]; then
        echo "flow: the checks of ECO round $round could not be read"
        exit 1
    fi
    failed=$(echo "$verdict" | sed -n 's/^miss: //p' | paste -sd, - | sed 's/,/, /g')

    # Stop when a round changed nothing, or after the last round
    changed=$(sed -nE 's/^ECO: ([0-9]+) new or resized cells/\1/p' "$logs/eco_round$round.log")
    if [ "${changed:-0}" -eq 0 ] || [ "$round" -eq $rounds ]; then
        break
    fi
    mv "$run_dir/5_eco.odb" "$run_dir/$source.odb"
    mv "$run_dir/5_eco.spef" "$run_dir/$source.spef"
done

# Report what is left and fail the stage
# The last round's 5_eco.odb stays in place for inspection. The non-zero exit
# leaves the stage without its stamp, and the final stage does not start.
echo "flow: ECO left $failed after round $round"
echo "flow: ECO stage failed with timing left in $run_dir/5_eco.odb"
exit 1
