#!/bin/bash
# Bogor-MDS cases for the ECO's verdict (flow/eco_verdict.sh)
#
# Writes one set of ECO check logs for each case under build/eco_cases, from
# tests/cases/eco_checks_met.txt (the check lines of run 19's last ECO round)
# and the edits in tests/cases, and requires the verdict's exit status and
# message of each case. Exits 1 when any case gives another result.
# ECO_VERDICT names another verdict script, to see a case fail.

set -u
cd "$(dirname "$0")/.."
out=build/eco_cases
verdict=${ECO_VERDICT:-flow/eco_verdict.sh}
rm -rf "$out"
failures=0

# Write the eight check logs of a case, one line each, through an edit if
# one is named
write_logs() {
    local dir=$1 edit=${2:-}
    mkdir -p "$dir"
    while read -r line; do
        case $line in
            '#'*) continue ;;
        esac
        set -- $line
        if [ -n "$edit" ]; then
            printf '%s\n' "$line" | sed -f "$edit" > "$dir/eco_check_${3}_$4.log"
        else
            printf '%s\n' "$line" > "$dir/eco_check_${3}_$4.log"
        fi
    done < tests/cases/eco_checks_met.txt
    if [ "$(ls "$dir" | wc -l)" -ne 8 ]; then
        echo "eco_cases: $dir holds $(ls "$dir" | wc -l) logs, not 8"
        exit 1
    fi
}

# Run the verdict on a case and compare its status and message
expect() {
    local name=$1 dir=$2 status=$3 message=$4
    local output actual
    output=$(bash "$verdict" "$dir" 2>&1)
    actual=$?
    if [ "$actual" -eq "$status" ] && printf '%s\n' "$output" | grep -qE "$message"; then
        echo "eco_cases: $name gives status $actual as expected"
    else
        echo "eco_cases: FAIL $name gave status $actual, expected $status with '$message'"
        printf '%s\n' "$output" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
}

write_logs "$out/met"
expect met "$out/met" 0 '^flow: check shift SS setup 442\.1 ps'

write_logs "$out/hold_miss" tests/cases/eco_check_hold_miss.sed
expect hold_miss "$out/hold_miss" 1 '^miss: hold capture FF -1\.2 ps$'

write_logs "$out/unread" tests/cases/eco_check_unread.sed
expect unread "$out/unread" 2 "can't read the figures of func at SS"

write_logs "$out/missing"
rm "$out/missing/eco_check_mbist_FF.log"
expect missing "$out/missing" 2 'no check log at .*eco_check_mbist_FF\.log'

write_logs "$out/unfinished"
echo "[ERROR STA-0000] a session that stopped" > "$out/unfinished/eco_check_shift_FF.log"
expect unfinished "$out/unfinished" 2 'the check of shift at FF did not finish'

if [ "$failures" -gt 0 ]; then
    echo "eco_cases: $failures cases failed"
    exit 1
fi
echo "eco_cases: every case gives its expected verdict"
