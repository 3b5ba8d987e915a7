#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/../.."
CHECK_NAME="scan shift"
source scripts/sim/common.sh
start=$SECONDS

SCAN_NETLIST=${SCAN_NETLIST:-}
folder=${SCAN_FOLDER:-$SIM_BUILD/scan}
mkdir -p "$folder"

# Take the netlist from the database unless one is given
if [ -z "$SCAN_NETLIST" ]; then
    SCAN_NETLIST=$SIM_BUILD/netlist/bogor_mds.v
    write_netlist "$SCAN_NETLIST"
fi

# Check the chains in the netlist against the SCANDEF
check_structure "$SCAN_NETLIST" "$folder"
table=$folder/chains.txt

# Build and run the shift bench
prepare_cells
model=$SIM_BUILD/scan/model_$(basename "$SCAN_NETLIST" .v)
verilate "$model" scan_shift_tb "${CELL_FILES[@]}" tb/macro_fault_pkg.sv \
    model/fakeram7_256x32.sv model/fakeregfile_64x64.sv "$SCAN_NETLIST" scripts/sim/scan_harness.sv \
    scripts/sim/scan_shift_tb.sv
progress "shifting, log in $folder/shift.log"
timeout 600 "$model/Vscan_shift_tb" +verilator+rand+reset+2 +chains="$table" > "$folder/shift.log" 2>&1
shift_status=$?
grep -v '^- ' "$folder/shift.log"
if [ $shift_status -ne 0 ]; then
    progress "the bench stopped with status $shift_status"
fi

# Judge
progress "wall time $((SECONDS - start)) s"
if [ $STRUCTURE_STATUS -eq 0 ] && [ $shift_status -eq 0 ] && grep -q '^BENCH PASS' "$folder/shift.log"; then
    echo "SCAN SHIFT PASS"
    exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
