#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/../.."
CHECK_NAME="scan shift"
source scripts/sim/common.sh
start=$SECONDS

SCAN_DEFINITION=${SCAN_DEFINITION:-build/flow/bogor_mds/scan_chains.txt}
SCAN_NETLIST=${SCAN_NETLIST:-}
folder=$SIM_BUILD/scan
mkdir -p "$folder"

# Take the netlist from the database unless one is given
if [ -z "$SCAN_NETLIST" ]; then
    SCAN_NETLIST=$SIM_BUILD/netlist/bogor_mds.v
    write_netlist "$SCAN_NETLIST"
fi
require_file "$SCAN_NETLIST"
require_file "$SCAN_DEFINITION"
progress "netlist $SCAN_NETLIST, chain definition $SCAN_DEFINITION"

# Check the chains in the netlist against the definition
table=$folder/chains.txt
rm -f "$table"
FLOW_HOME=$FLOW_HOME VIEWS_DIR=$VIEWS_DIR SCAN_NETLIST=$SCAN_NETLIST SCAN_DEFINITION=$SCAN_DEFINITION \
    SCAN_TABLE=$table openroad -no_init -exit scripts/sim/scan_structure.tcl > "$folder/structure.log" 2>&1
structure_status=$?
grep '^scan structure:' "$folder/structure.log"
if [ $structure_status -ne 0 ]; then
    grep -m 5 -E '^(Error|\[ERROR)' "$folder/structure.log"
    progress "structure check failed, see $folder/structure.log"
fi
[ -s "$table" ] || fail "no chain table was written"

# Build and run the shift bench
prepare_cells
model=$folder/model_$(basename "$SCAN_NETLIST" .v)
verilate "$model" scan_shift_tb "${CELL_FILES[@]}" tb/macro_fault_pkg.sv \
    model/fakeram7_256x32.sv model/fakeregfile_64x64.sv "$SCAN_NETLIST" scripts/sim/scan_shift_tb.sv
progress "shifting, log in $folder/shift.log"
timeout 600 "$model/Vscan_shift_tb" +verilator+rand+reset+2 +chains="$table" > "$folder/shift.log" 2>&1
shift_status=$?
grep -v '^- ' "$folder/shift.log"
if [ $shift_status -ne 0 ]; then
    progress "the bench stopped with status $shift_status"
fi

# Judge
progress "wall time $((SECONDS - start)) s"
if [ $structure_status -eq 0 ] && [ $shift_status -eq 0 ] && grep -q '^BENCH PASS' "$folder/shift.log"; then
    echo "SCAN SHIFT PASS"
    exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
