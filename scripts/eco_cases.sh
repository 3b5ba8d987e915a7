#!/bin/bash
# Bogor-MDS cases for the ECO's verdict and stage
#
# The verdict cases write eight check logs each under build/eco_cases, from
# tests/cases/eco_checks_met.txt (the check lines of run 19's last ECO round)
# and the edits in tests/cases, and require flow/eco_verdict.sh's status and
# message. The stage cases run flow/eco.sh itself with a stub openroad that
# gives each round its changed cells and check lines. The stage must pass on a
# met round, after a whole-block route too, and fail on a miss in its last
# round or in a round that changed nothing, on unreadable checks and on a
# failed session. The name cases give tests/cases/synth_names_netlist.v its
# release names from a pair list and must fail on a missing or taken name.
# Exits 1 when any case gives another result.
# ECO_VERDICT, ECO_STAGE and SYNTH_NAMES name another verdict, stage or name
# script, to see a case fail.

set -u
cd "$(dirname "$0")/.."
out=build/eco_cases
verdict=${ECO_VERDICT:-flow/eco_verdict.sh}
rm -rf "$out"
failures=0
echo "eco_cases: verdict cases with $verdict"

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

# Stage cases
stage=${ECO_STAGE:-flow/eco.sh}
if [ ! -f "$stage" ]; then
    echo "eco_cases: no stage script at $stage"
    exit 1
fi

# Link another stage script beside the project's verdict, because the stage
# calls eco_verdict.sh from its own folder
if [ "$stage" != flow/eco.sh ]; then
    mkdir -p "$out/stage"
    ln -s "$(realpath "$stage")" "$out/stage/eco.sh"
    ln -s "$PWD/flow/eco_verdict.sh" "$out/stage/eco_verdict.sh"
    stage=$out/stage/eco.sh
fi
echo "eco_cases: stage cases with $stage and a stub openroad"

# Write the stub openroad
# ECO_CASE_ROUNDS gives each round's changed cells, with "+route" for an
# incremental route that can't finish (exit 3) and "fail" for a session that
# stops. ECO_CASE_CHECKS gives each round's edit of the met check lines, or
# "met". eco.tcl notes its round in the run folder for the checks after it.
mkdir -p "$out/bin"
cat > "$out/bin/openroad" <<'EOF'
#!/bin/bash
# Stub openroad for the ECO stage cases

set -u
script=$(basename "${!#}" .tcl)
rounds=($ECO_CASE_ROUNDS)
checks=($ECO_CASE_CHECKS)
round_file=$FLOW_RUN_DIR/stub_round
case $script in
    eco)
        round=$FLOW_ECO_ROUND
        if [ "$round" -gt ${#rounds[@]} ]; then
            echo "stub openroad: the case has no round $round"
            exit 1
        fi
        if [ ! -f "$FLOW_RUN_DIR/$FLOW_ECO_SOURCE.odb" ]; then
            echo "stub openroad: no source database $FLOW_ECO_SOURCE.odb"
            exit 1
        fi
        entry=${rounds[round - 1]}
        if [ "$entry" = fail ]; then
            echo "[ERROR ORD-0000] a session that stopped"
            exit 1
        fi
        echo "$round" > "$round_file"
        echo "ECO database of round $round" > "$FLOW_RUN_DIR/5_eco.odb"
        echo "ECO parasitics of round $round" > "$FLOW_RUN_DIR/5_eco.spef"
        echo "ECO: ${entry%+route} new or resized cells"
        if [ "$entry" != "${entry%+route}" ]; then
            exit 3
        fi
        ;;
    eco_route)
        echo "flow: stub route of the whole block in round $(cat "$round_file")"
        ;;
    extract)
        echo "flow: stub extraction of $FLOW_EXTRACT_SOURCE"
        ;;
    eco_check)
        edit=${checks[$(cat "$round_file") - 1]}
        line=$(grep "^flow: check $FLOW_MODE $FLOW_CORNER setup" "$ECO_CASE_DIR/eco_checks_met.txt")
        if [ "$edit" = met ]; then
            printf '%s\n' "$line"
        else
            printf '%s\n' "$line" | sed -f "$ECO_CASE_DIR/eco_check_$edit.sed"
        fi
        ;;
    *)
        echo "stub openroad: no answer for $script"
        exit 1
        ;;
esac
EOF
chmod +x "$out/bin/openroad"

# Run the stage on a case and compare its status and messages
# Every pattern must match a line. The run folder must still hold the
# database of the last round that ran.
expect_stage() {
    local name=$1 rounds=$2 checks=$3 status=$4
    shift 4
    local dir=$PWD/$out/$name
    local output actual pattern last kept missing=
    mkdir -p "$dir"
    echo "routed database" > "$dir/5_route.odb"
    echo "routed parasitics" > "$dir/5_route.spef"
    output=$(PATH=$PWD/$out/bin:$PATH FLOW_RUN_DIR=$dir FLOW_THREADS=4 \
        ECO_CASE_ROUNDS=$rounds ECO_CASE_CHECKS=$checks ECO_CASE_DIR=$PWD/tests/cases \
        bash "$stage" 2>&1)
    actual=$?
    for pattern in "$@"; do
        printf '%s\n' "$output" | grep -qE "$pattern" || missing="$missing '$pattern'"
    done
    last=$(cat "$dir/stub_round" 2>/dev/null)
    kept=$(cat "$dir/5_eco.odb" 2>/dev/null)
    if [ -n "$last" ] && [ "$kept" != "ECO database of round $last" ]; then
        missing="$missing 'the database of round $last in 5_eco.odb'"
    fi
    if [ "$actual" -eq "$status" ] && [ -z "$missing" ]; then
        echo "eco_cases: $name gives status $actual as expected"
    else
        echo "eco_cases: FAIL $name gave status $actual, expected $status with$missing"
        printf '%s\n' "$output" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
}

expect_stage met_round_1 "12" "met" 0 \
    '^flow: ECO met setup and hold in every mode at SS and FF in round 1$'

expect_stage hold_miss_every_round "9 4 2" "hold_miss hold_miss hold_miss" 1 \
    '^flow: ECO round 3,' \
    '^flow: ECO left hold capture FF -1\.2 ps after round 3$' \
    '^flow: ECO stage failed'

expect_stage unchanged_round_1 "0 5" "hold_miss met" 1 \
    '^flow: ECO left hold capture FF -1\.2 ps after round 1$' \
    '^flow: ECO stage failed'

expect_stage met_round_2 "6 3" "hold_miss met" 0 \
    '^flow: ECO met setup and hold in every mode at SS and FF in round 2$'

expect_stage whole_block_route "7+route" "met" 0 \
    '^flow: ECO round 1 routes the whole block' \
    '^flow: ECO met setup and hold in every mode at SS and FF in round 1$'

expect_stage unread_round_1 "6" "unread" 1 \
    '^flow: the checks of ECO round 1 could not be read$'

expect_stage failed_session "fail" "met" 1 \
    '^\[ERROR ORD-0000\] a session that stopped$'

# Give a patched netlist its release names: two registers that trade names,
# a pair whose patched name is missing, and a release name that a kept
# register already holds
names=${SYNTH_NAMES:-eco/synth_names.py}
echo "eco_cases: register name cases with $names"
expect_names() {
    local name=$1 pairs=$2 status=$3 message=$4
    local output actual
    output=$(python3 "$names" --synth tests/cases/synth_names_netlist.v --registers "$pairs" \
        --out "$out/names_$name.v" 2>&1)
    actual=$?
    if [ "$actual" -ne "$status" ] || ! printf '%s\n' "$output" | grep -qE "$message"; then
        echo "eco_cases: FAIL names $name gave status $actual, expected $status with '$message'"
        printf '%s\n' "$output" | sed 's/^/    /'
        failures=$((failures + 1))
    elif [ "$status" -eq 0 ] && ! grep -A2 'slot\[0\]\[1\]\$_DFFE_PP_' "$out/names_$name.v" | grep -q 'd\[0\]'; then
        echo "eco_cases: FAIL names $name did not trade the two names"
        failures=$((failures + 1))
    else
        echo "eco_cases: names $name gives status $actual as expected"
    fi
}
mkdir -p "$out"
expect_names traded tests/cases/synth_names_pairs.txt 0 'gave 2 registers'
printf 'paired register u_bank.other clk u_bank.absent\n' > "$out/names_missing.txt"
expect_names missing "$out/names_missing.txt" 1 'names 0 cells of the patched netlist'
sed 's/^paired      register    u_bank.slot\[0\]\[1\] /paired      register    u_bank.kept      /' \
    tests/cases/synth_names_pairs.txt > "$out/names_taken.txt"
expect_names taken "$out/names_taken.txt" 1 'already names a cell'

if [ "$failures" -gt 0 ]; then
    echo "eco_cases: $failures cases failed"
    exit 1
fi
echo "eco_cases: every case gives its expected result"
