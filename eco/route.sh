#!/bin/bash
# Bogor-MDS ECO route with retries on pins without access

set -u
run_dir=$FLOW_RUN_DIR
source=$1
target=$2
touched=${3:-touched_nets.txt}
mkdir -p "$run_dir/logs"
# Start from the pins that stopped earlier routes of this database
pins=$(grep -v '^#' "$(dirname "$0")/route_pins.txt" | sed '/^$/d')
for attempt in 1 2 3 4 5 6 7 8; do
    log=$run_dir/logs/${target}_$attempt.log
    echo "eco: route attempt $attempt, log in $log"

    # List the free tracks beside clock wires that stay (ECO_KEEPOUT_TRACKS)
    keepout=
    if [ -n "${ECO_KEEPOUT_TRACKS:-}" ]; then
        keepout=$run_dir/${target}_keepout.txt
        openroad -python "$(dirname "$0")/clock_keepout.py" --odb "$run_dir/$source.odb" \
            --reroute "$run_dir/$touched" --pins "$pins" --tracks "$ECO_KEEPOUT_TRACKS" --out "$keepout" \
            > "$run_dir/logs/${target}_keepout_$attempt.log" 2>&1 || {
            tail -n 20 "$run_dir/logs/${target}_keepout_$attempt.log"; exit 1; }
        grep '^keepout:' "$run_dir/logs/${target}_keepout_$attempt.log"
    fi
    ECO_KEEPOUT=$keepout ECO_ROUTE_SOURCE=$source ECO_ROUTE_TARGET=$target ECO_ROUTE_PINS="$pins" ECO_TOUCHED=$touched \
        openroad -threads "$ROUTE_THREADS" -no_init -exit "$(dirname "$0")/route.tcl" > "$log" 2>&1
    status=$?
    grep -E '^flow:|^ECO:' "$log"
    if [ $status -eq 0 ]; then
        echo "eco: routed in attempt $attempt"
        exit 0
    elif [ $status -ne 3 ]; then
        tail -n 20 "$log"
        exit 1
    fi

    # Add the nets of the pins that the router could not reach
    named=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
    if [ -z "$named" ]; then
        echo "eco: the route stopped without naming a pin"
        tail -n 20 "$log"
        exit 1
    fi
    echo "eco: the router named $(echo "$named" | wc -l) pins without access:"
    echo "$named" | sed 's/^/    /'
    pins=$(printf '%s\n%s\n' "$pins" "$named" | sed '/^$/d' | sort -u)
done
echo "eco: the route did not finish in $attempt attempts"
exit 1
