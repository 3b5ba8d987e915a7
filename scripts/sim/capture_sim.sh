#!/usr/bin/env bash
# Scan capture simulation

set -uo pipefail
cd "$(dirname "$0")/../.."
CHECK_NAME="capture"
source scripts/sim/common.sh
start=$SECONDS

CAPTURE_NETLIST=${CAPTURE_NETLIST:-}
CAPTURE_PATTERNS=${CAPTURE_PATTERNS:-4}
folder=${CAPTURE_FOLDER:-$SIM_BUILD/capture}
mkdir -p "$folder"

# Take the reference netlist from the database, and test it too unless another is given
reference_netlist=$SIM_BUILD/netlist/bogor_mds.v
write_netlist "$reference_netlist"
CAPTURE_NETLIST=${CAPTURE_NETLIST:-$reference_netlist}
progress "reference netlist $reference_netlist, netlist under test $CAPTURE_NETLIST"

# Check the chains of the netlist under test against the SCANDEF
check_structure "$CAPTURE_NETLIST" "$folder"

# Write the module that deposits and samples every scan flop by name
# The table holds the database's escaped names (a\[3\]), which Verilog
# writes as escaped identifiers (\a[3] ).
access=$folder/capture_flops.sv
awk '
    { name = $5; gsub(/\\/, "", name); names[NR - 1] = name }
    END {
        print "// Written by scripts/sim/capture_sim.sh from the flop table of the structure check"
        print ""
        print "module capture_flops;"
        print ""
        print "  localparam int COUNT = " NR ";"
        print "  bit state [COUNT];"
        print ""
        print "  task automatic deposit();"
        for (row = 0; row < NR; row++) print "    capture_tb.harness.dut.\\" names[row] " .QN = state[" row "];"
        print "  endtask"
        print ""
        print "  task automatic sample();"
        for (row = 0; row < NR; row++) print "    state[" row "] = capture_tb.harness.dut.\\" names[row] " .QN;"
        print "  endtask"
        print ""
        print "endmodule"
    }' "$folder/flops.txt" > "$access.$$" && mv "$access.$$" "$access" || fail "could not write $access"
progress "$(wc -l < "$folder/flops.txt") flops in the access module"

# Build one model for each netlist
prepare_cells
sources=("${CELL_FILES[@]}" scripts/sim/capture_macros.sv scripts/sim/scan_harness.sv "$access" scripts/sim/capture_tb.sv)
reference_model=$SIM_BUILD/capture/model_$(basename "$reference_netlist" .v)
verilate "$reference_model" capture_tb "${sources[@]}" "$reference_netlist"
test_model=$SIM_BUILD/capture/model_$(basename "$CAPTURE_NETLIST" .v)
if [ "$test_model" != "$reference_model" ]; then
    verilate "$test_model" capture_tb "${sources[@]}" "$CAPTURE_NETLIST"
fi

# Run the bench in one phase and keep its status
run_phase() {
    local phase=$1
    local model=$2
    progress "$phase run, log in $folder/$phase.log"
    timeout 600 "$model/Vcapture_tb" +verilator+rand+reset+2 +verilator+seed+7 +phase="$phase" \
        +flops="$folder/flops.txt" +reference="$folder/reference.txt" +patterns="$CAPTURE_PATTERNS" \
        > "$folder/$phase.log" 2>&1
    local status=$?
    grep -v '^- ' "$folder/$phase.log"
    [ $status -eq 0 ] && grep -q '^BENCH PASS' "$folder/$phase.log"
}

# Compute the captured state from the deposited one, then load, capture and unload
rm -f "$folder/reference.txt"
if ! run_phase reference "$reference_model"; then
    fail "the reference run did not finish"
fi
run_phase test "$test_model"
test_status=$?

# Judge
progress "wall time $((SECONDS - start)) s"
if [ $STRUCTURE_STATUS -eq 0 ] && [ $test_status -eq 0 ]; then
    echo "CAPTURE PASS"
    exit 0
fi
echo "CAPTURE FAIL"
exit 1
