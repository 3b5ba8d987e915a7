#!/usr/bin/env bash
# Scan checks on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../.."
CHECK_NAME="scan cases"
source scripts/sim/common.sh
start=$SECONDS

group=${1:-all}
[[ "$group" =~ ^(shift|capture|all)$ ]] || fail "unknown group '$group', expected shift, capture or all"
netlist=$SIM_BUILD/netlist/bogor_mds.v
write_netlist "$netlist"
require_file "$SCAN_DEFINITION"
failures=0

# Run a check on a bad input, which passes here only when the check fails
expect_failure() {
    local name=$1
    local folder=$2
    shift 2
    progress "case $name: running, log in $folder/run.log"
    if env "$@" > "$folder/run.log" 2>&1; then
        progress "case $name: the check passed on a bad input"
        failures=$((failures + 1))
        return
    fi
    grep -m 6 -E 'ERROR|FAIL$' "$folder/run.log" | sed 's/^/    /'
    progress "case $name: failed as it must"
}

# Make a bad input from the good one and run its check
# $1 case, $2 check (definition, shift or capture), $3 input (netlist or definition), $4 generator
run_case() {
    local name=$1
    local check=$2
    local input=$3
    local generator=$4
    local folder=$SIM_BUILD/$([ "$check" = capture ] && echo capture || echo scan)/cases/$name
    local tool=(sed -f)
    [[ "$generator" == *.awk ]] && tool=(awk -f)
    mkdir -p "$folder"
    require_file "$generator"
    local good=$netlist
    local bad=$folder/$name.v
    if [ "$input" = definition ]; then
        good=$SCAN_DEFINITION
        bad=$folder/$name.scandef
    fi
    "${tool[@]}" "$generator" "$good" > "$bad" || fail "$generator did not run"
    cmp -s "$good" "$bad" && fail "$generator left $good as it was"
    case "$check/$input" in
        definition/netlist)
            expect_failure "$name" "$folder" FLOW_HOME="$FLOW_HOME" VIEWS_DIR="$VIEWS_DIR" SCAN_SOURCE="$bad" \
                SCANDEF_OUT="$folder/bogor_mds.scandef" SCAN_LISTING_OUT="$folder/bogor_mds_scan_chains.txt" \
                openroad -no_init -exit scripts/handoff/scan_definition.tcl ;;
        shift/netlist)
            expect_failure "$name" "$folder" SCAN_NETLIST="$bad" SCAN_FOLDER="$folder" bash scripts/sim/scan_shift.sh ;;
        shift/definition)
            expect_failure "$name" "$folder" SCAN_DEFINITION="$bad" SCAN_FOLDER="$folder" bash scripts/sim/scan_shift.sh ;;
        capture/netlist)
            expect_failure "$name" "$folder" CAPTURE_NETLIST="$bad" CAPTURE_FOLDER="$folder" bash scripts/sim/capture_sim.sh ;;
        *)
            fail "no case of $check on a bad $input" ;;
    esac
}

if [ "$group" != capture ]; then
    run_case definition_cut_link definition netlist tests/cases/scan_cut_link.sed
    run_case scan_cut_link shift netlist tests/cases/scan_cut_link.sed
    run_case scan_wrong_length shift definition tests/cases/scan_wrong_length.awk
    run_case scan_moved_element shift definition tests/cases/scan_moved_element.awk
fi
if [ "$group" != shift ]; then
    run_case capture_tied_d capture netlist tests/cases/capture_tied_d.sed
    run_case capture_ring_tied_d capture netlist tests/cases/capture_ring_tied_d.sed

    # Check a flop that the capture pairs by cell type, where the netlist has one
    if grep -q 'u_training_queue\.head_value\[0\]\$_DFFE_PP_ ' "$netlist"; then
        run_case capture_type_pair_tied_d capture netlist tests/cases/capture_type_pair_tied_d.sed
    else
        progress "case capture_type_pair_tied_d: not run, the netlist has no flop that ECO 2 pairs by cell type"
    fi
fi

# Judge
progress "wall time $((SECONDS - start)) s"
if [ $failures -eq 0 ]; then
    echo "SCAN CASES PASS"
    exit 0
fi
echo "SCAN CASES FAIL"
exit 1
