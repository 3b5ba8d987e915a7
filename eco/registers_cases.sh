#!/bin/bash
# Bogor-MDS cases for the register comparison
# Usage: registers_cases.sh RELEASE_NETLIST VIEWS_DIR LIBERTY_DIR
# REGISTERS_COMPARE names another comparison script, to see a case fail.

set -u
cd "$(dirname "$0")/.."
release=$1
views=$2
liberty=$3
compare=${REGISTERS_COMPARE:-eco/changed_registers.py}
out=build/eco_registers_cases
rm -rf "$out"
mkdir -p "$out"
failures=0

if [ ! -s "$release" ]; then
    echo "eco_registers_cases: no release netlist at $release"
    exit 1
fi

# Compare the release with one case netlist and check the status and list
# The expected list holds the kind, type, name and pins of each row.
expect() {
    local name=$1 patched=$2 status=$3 rows=$4 count=$5
    shift 5
    echo "eco_registers_cases: case $name"
    python3 "$compare" --release "$release" --patched "$patched" --views "$views" \
        --liberty "$liberty" --work "$out/$name" --out "$out/$name.txt" "$@" > "$out/$name.log" 2>&1
    local actual=$?
    local problem=""
    if [ "$actual" -ne "$status" ]; then
        problem="status $actual, expected $status"
    elif [ "$status" -ne 0 ]; then
        if [ -e "$out/$name.txt" ]; then
            problem="a failed run left a list"
        fi
    elif [ "$(grep -vE '^(#|count:|paired)' "$out/$name.txt" | awk '{print $1, $2, $3, $5}')" != "$rows" ]; then
        problem="another list"
    elif ! grep -qE "^count: $count" "$out/$name.txt"; then
        problem="another count line"
    fi
    if [ -z "$problem" ]; then
        echo "eco_registers_cases: $name gives status $actual as expected"
    else
        echo "eco_registers_cases: FAIL $name gave $problem"
        sed 's/^/    /' "$out/$name.log" | tail -n 20
        failures=$((failures + 1))
    fi
}

# Compare the release with itself
expect same "$release" 0 "" "0 registers \(0 added, 0 removed, 0 changed\)"

# Change the gate that drives one register's D pin
awk -f tests/cases/eco_registers_gate.awk "$release" "$release" > "$out/gate.v" || exit 1
expect gate "$out/gate.v" 0 "changed register u_register_ring.core_config[3] D" \
    "1 registers \(0 added, 0 removed, 1 changed\)"

# Name a register array by another view of its bits and a merged register
# by its twin, which must pair with nothing changed (the 28 bits whose names
# agree in both views are not counted as paired). Then trade the names of
# two bits, which must show as changed registers: the two bits and the two
# grant registers that read them.
awk -f tests/cases/eco_registers_rename.awk "$release" > "$out/rename.v" || exit 1
expect rename "$out/rename.v" 0 "" \
    "0 registers \(0 added, 0 removed, 0 changed\), [0-9]+ proven unchanged, 309 paired"
awk -v swap=1 -f tests/cases/eco_registers_rename.awk "$release" > "$out/rename_swap.v" || exit 1
expect rename_swap "$out/rename_swap.v" 0 "changed register u_forward_lane_1.grant_lq_index[0] D
changed register u_forward_lane_1.grant_lq_index[1] D
changed register u_queue_bank_1.slot_lq_index[0][0] D
changed register u_queue_bank_1.slot_lq_index[0][1] D" \
    "4 registers \(0 added, 0 removed, 4 changed\)"

# Cut the netlist short, which yosys can't read
head -n 100000 "$release" > "$out/truncated.v"
expect truncated "$out/truncated.v" 1 "" ""

# Stop the run before any proof ends, which leaves every point undecided
expect time_out "$release" 2 "" "" --timeout 1

if [ "$failures" -ne 0 ]; then
    echo "eco_registers_cases: $failures cases failed"
    exit 1
fi
echo "eco_registers_cases: all cases passed"
