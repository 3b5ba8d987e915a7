#!/usr/bin/env bash
# BIST simulation on the netlist

set -uo pipefail
cd "$(dirname "$0")/../.."
CHECK_NAME="bist netlist"
source scripts/sim/common.sh
start=$SECONDS

BIST_NETLIST=${BIST_NETLIST:-}
# An ECO whose patch changes the testbench runs its own copy of tb/ and model/
BENCH_DIR=${BENCH_DIR:-.}
FAULT_INSTANCE=${FAULT_INSTANCE:-u_data_q1_odd}
FAULT_MACRO=${FAULT_MACRO:-9}
CYCLE_LIMIT=40000
folder=$SIM_BUILD/bist
mkdir -p "$folder"

# Take the netlist from the database unless one is given
if [ -z "$BIST_NETLIST" ]; then
    BIST_NETLIST=$SIM_BUILD/netlist/bogor_mds.v
    write_netlist "$BIST_NETLIST"
fi
require_file "$BIST_NETLIST"
progress "netlist $BIST_NETLIST"

# Check the macro instances in the order of BIST_STATUS
macros=(
    u_predictor.u_bank_0.u_macro u_predictor.u_bank_1.u_macro
    u_predictor.u_bank_2.u_macro u_predictor.u_bank_3.u_macro
    u_queue_bank_0.u_payload.u_macro u_queue_bank_1.u_payload.u_macro
    u_store_buffer.u_data_q0_even.u_macro u_store_buffer.u_data_q0_odd.u_macro
    u_store_buffer.u_data_q1_even.u_macro u_store_buffer.u_data_q1_odd.u_macro
    u_store_buffer.u_address_q0_even.u_macro u_store_buffer.u_address_q0_odd.u_macro
    u_store_buffer.u_address_q1_even.u_macro u_store_buffer.u_address_q1_odd.u_macro
)
grep -oE '^ *fake(ram7_256x32|regfile_64x64) \\?[^ ]+' "$BIST_NETLIST" | awk '{print $2}' | sed 's/^\\//' \
    > "$folder/macros.txt"
[ "$(wc -l < "$folder/macros.txt")" -eq 14 ] || fail "the netlist holds $(wc -l < "$folder/macros.txt") macros, not 14"
for index in "${!macros[@]}"; do
    grep -qxF "${macros[$index]}" "$folder/macros.txt" || fail "macro $index (${macros[$index]}) is not in the netlist"
done
matches=$(grep -cF "$FAULT_INSTANCE" "$folder/macros.txt")
[ "$matches" -eq 1 ] || fail "+fault_instance=$FAULT_INSTANCE names $matches macros, not one"
[[ "${macros[$FAULT_MACRO]}" == *"$FAULT_INSTANCE"* ]] || fail "$FAULT_INSTANCE is not macro $FAULT_MACRO"
progress "14 macros found; the fault goes into ${macros[$FAULT_MACRO]} (macro $FAULT_MACRO)"

# Build the testbench against the netlist
prepare_cells
model=$folder/model_$(basename "$BIST_NETLIST" .v)
progress "testbench from $BENCH_DIR/tb"
verilate "$model" bogor_mds_tb "${CELL_FILES[@]}" "$BENCH_DIR/tb/macro_fault_pkg.sv" "$BENCH_DIR/model/reference_model.sv" \
    model/fakeram7_256x32.sv model/fakeregfile_64x64.sv "$BIST_NETLIST" "$BENCH_DIR/tb/bogor_mds_tb.sv"

# Run one test of the bench and keep its status
run_test() {
    local name=$1
    shift
    progress "running +test=$name${*:+ $*}, log in $folder/$name.log"
    local test_start=$SECONDS
    timeout 1800 "$model/Vbogor_mds_tb" +verilator+rand+reset+2 +test="$name" "$@" > "$folder/$name.log" 2>&1
    local status=$?
    grep -E '^\[|^ERROR|^FIGURE|^BENCH' "$folder/$name.log" | head -n 40
    progress "+test=$name took $((SECONDS - test_start)) s"
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$folder/$name.log"; then
        return 1
    fi
}

failures=0

# Every macro passes, started and read through the TAP
if run_test bist; then
    cycles=$(sed -n 's/^FIGURE bist_cycles \([0-9]*\)$/\1/p' "$folder/bist.log")
    if [ -z "$cycles" ]; then
        progress "the bench printed no bist_cycles figure"
        failures=$((failures + 1))
    elif [ "$cycles" -ge $CYCLE_LIMIT ]; then
        progress "BIST took $cycles clk cycles, not under $CYCLE_LIMIT"
        failures=$((failures + 1))
    else
        progress "BIST passed on every macro in $cycles clk cycles (limit $CYCLE_LIMIT)"
    fi
else
    failures=$((failures + 1))
fi

# A stuck bit in one macro is reported with its address
if run_test bist_fault +fault_instance="$FAULT_INSTANCE" +fault_macro="$FAULT_MACRO"; then
    progress "BIST flagged the stuck bit in macro $FAULT_MACRO"
else
    failures=$((failures + 1))
fi

# Judge
progress "wall time $((SECONDS - start)) s"
if [ $failures -eq 0 ]; then
    echo "BIST NETLIST PASS"
    exit 0
fi
echo "BIST NETLIST FAIL"
exit 1
