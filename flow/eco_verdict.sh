#!/bin/bash
# Bogor-MDS verdict on one ECO round from its check logs
#
# Usage: eco_verdict.sh LOG_DIR
# Reads LOG_DIR/eco_check_MODE_CORNER.log for func, shift, capture and mbist
# at SS and FF, as flow/eco_check.tcl writes them. Prints each check's line
# and a "miss:" line for each setup or hold check with a negative slack or a
# failing endpoint. Exits 0 when every check met, 1 when any missed, and 2
# when a log is missing, holds no figures or holds figures that don't read
# as numbers, which the ECO stage treats as its own failure.

set -u
logs=$1
misses=0
for mode in func shift capture mbist; do
    for corner in SS FF; do
        log=$logs/eco_check_${mode}_$corner.log
        if [ ! -f "$log" ]; then
            echo "eco_verdict: no check log at $log"
            exit 2
        fi
        lines=$(grep -E "^flow: check $mode $corner setup" "$log")
        if [ -z "$lines" ]; then
            echo "eco_verdict: the check of $mode at $corner did not finish, see $log"
            tail -n 20 "$log"
            exit 2
        fi
        if [ "$(printf '%s\n' "$lines" | wc -l)" -ne 1 ]; then
            echo "eco_verdict: $log holds more than one result for $mode at $corner"
            exit 2
        fi
        pattern="^flow: check $mode $corner setup (-?[0-9]+\.[0-9]+) ps \(([0-9]+) failing\), hold (-?[0-9]+\.[0-9]+) ps \(([0-9]+) failing\)$"
        if ! [[ $lines =~ $pattern ]]; then
            echo "eco_verdict: can't read the figures of $mode at $corner: $lines"
            exit 2
        fi
        echo "$lines"
        setup=${BASH_REMATCH[1]}
        setup_failing=${BASH_REMATCH[2]}
        hold=${BASH_REMATCH[3]}
        hold_failing=${BASH_REMATCH[4]}
        if [[ $setup == -* && $setup != -0.0 ]] || [ "$setup_failing" -gt 0 ]; then
            echo "miss: setup $mode $corner $setup ps"
            misses=$((misses + 1))
        fi
        if [[ $hold == -* && $hold != -0.0 ]] || [ "$hold_failing" -gt 0 ]; then
            echo "miss: hold $mode $corner $hold ps"
            misses=$((misses + 1))
        fi
    done
done
[ "$misses" -eq 0 ]
