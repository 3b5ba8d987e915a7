#!/usr/bin/env bash
# Scan capture simulation

set -uo pipefail
cd "$(dirname "$0")/../.."
CHECK_NAME="capture"
source scripts/sim/common.sh
start=$SECONDS

CAPTURE_NETLIST=${CAPTURE_NETLIST:-}
CAPTURE_REFERENCE=${CAPTURE_REFERENCE:-$(dirname "$NETLIST_ODB")/1_synth.v}
CAPTURE_PATTERNS=${CAPTURE_PATTERNS:-4}
folder=${CAPTURE_FOLDER:-$SIM_BUILD/capture}
mkdir -p "$folder"

# Test the database's netlist unless another is given
database_netlist=$SIM_BUILD/netlist/bogor_mds.v
if [ -z "$CAPTURE_NETLIST" ]; then
    write_netlist "$database_netlist"
    CAPTURE_NETLIST=$database_netlist
fi
require_file "$CAPTURE_NETLIST"

# Take the expected state from the synthesized netlist
# It comes before scan insertion, placement, repair and any ECO of the
# database, so the netlist under test never predicts its own capture.
require_file "$CAPTURE_REFERENCE"
[ "$(realpath "$CAPTURE_REFERENCE")" != "$(realpath "$CAPTURE_NETLIST")" ] \
    || fail "the reference and the netlist under test are both $CAPTURE_NETLIST"
progress "reference netlist $CAPTURE_REFERENCE, netlist under test $CAPTURE_NETLIST"
progress "cells are simulated without delays, and the capture's timing is the capture mode's static timing"

# Check the chains of the netlist under test against the SCANDEF
check_structure "$CAPTURE_NETLIST" "$folder"

# Match the chained flops with the reference's, every edge flop but the TAP's
# The table holds the database's escaped names (a\[3\]), which Verilog
# writes as escaped identifiers (\a[3] ). Yosys numbers its unnamed flops
# (_60242_) afresh in each synthesis while an ECO keeps the database's, so the
# unnamed flops left over on both sides are paired in numeric order. A wrong
# pair shows as mismatches.
awk '{ name = $6; gsub(/\\/, "", name); print name }' "$folder/flops.txt" | sort > "$folder/test_flops.txt"
awk '$1 ~ /^(DFFHQN|SDFH)[A-Za-z0-9]*_ASAP7_75t_[LRS]+$/ { name = $2; sub(/^\\/, "", name); print name }' \
    "$CAPTURE_REFERENCE" | sort > "$folder/reference_flops.txt"
[ -s "$folder/reference_flops.txt" ] || fail "$CAPTURE_REFERENCE holds no flop"
comm -23 "$folder/test_flops.txt" "$folder/reference_flops.txt" > "$folder/unmatched_test.txt"
comm -13 "$folder/test_flops.txt" "$folder/reference_flops.txt" > "$folder/unmatched_reference.txt"
grep -E '^_[0-9]+_$' "$folder/unmatched_test.txt" | sort -t_ -k2 -n > "$folder/unnamed_test.txt"
grep -E '^_[0-9]+_$' "$folder/unmatched_reference.txt" | sort -t_ -k2 -n > "$folder/unnamed_reference.txt"
: > "$folder/name_pairs.txt"
unnamed=$(wc -l < "$folder/unnamed_test.txt")
if [ "$unnamed" -gt 0 ] && [ "$unnamed" -eq "$(wc -l < "$folder/unnamed_reference.txt")" ]; then
    paste -d' ' "$folder/unnamed_test.txt" "$folder/unnamed_reference.txt" > "$folder/name_pairs.txt"
    pairs=$(awk '{ printf "%s%s as %s", (NR > 1 ? ", " : ""), $1, $2 }' "$folder/name_pairs.txt")
    progress "paired $unnamed unnamed flops with the reference's in numeric order: $pairs"
fi

# Pair the names that differ only in the cell type that Yosys appends
# An ECO keeps the database's flop, named for the cell type of the release's
# synthesis ($_DFFE_PP_), where the patched synthesis may choose another
# ($_DFF_P_) once the patch folds the enable into the data.
base_name() { sed -E 's/\$_[A-Z0-9_]+_$//' "$1" | paste -d' ' - "$1" | sort -k1,1; }
join <(base_name "$folder/unmatched_test.txt" | awk '{ count[$1]++; row[$1] = $0 } END { for (b in count) if (count[b] == 1) print row[b] }' | sort -k1,1) \
     <(base_name "$folder/unmatched_reference.txt" | awk '{ count[$1]++; row[$1] = $0 } END { for (b in count) if (count[b] == 1) print row[b] }' | sort -k1,1) \
    | awk '{ print $2, $3 }' > "$folder/type_pairs.txt"
if [ -s "$folder/type_pairs.txt" ]; then
    cat "$folder/type_pairs.txt" >> "$folder/name_pairs.txt"
    progress "paired $(wc -l < "$folder/type_pairs.txt") flops whose names differ only in the cell type, such as $(head -n 1 "$folder/type_pairs.txt" | sed 's/ / as /')"
fi
missing=$(grep -v -x -F -f <(cut -d' ' -f1 "$folder/name_pairs.txt") "$folder/unmatched_test.txt")
unscanned=$(grep -v -x -F -f <(cut -d' ' -f2 "$folder/name_pairs.txt") "$folder/unmatched_reference.txt")
if [ -n "$missing" ] || [ -n "$unscanned" ]; then
    [ -z "$missing" ] || echo "$missing" | head -n 5 | sed 's/^/    not in the reference: /'
    [ -z "$unscanned" ] || echo "$unscanned" | head -n 5 | sed 's/^/    in no chain: /'
    fail "$(echo -n "$missing" | grep -c .) chained flops are not in the reference," \
        "$(echo -n "$unscanned" | grep -c .) reference flops are in no chain"
fi
progress "$(wc -l < "$folder/flops.txt") flops, each in the reference, $(grep -c ' ring_clk ' "$folder/flops.txt") of them on ring_clk"

# Write the modules that deposit and sample every scan flop by name, one for each netlist
write_access() {
    local access=$1
    local pairs=$2
    awk '
        FILENAME == ARGV[1] { reference[$1] = $2; next }
        {
            name = $6
            gsub(/\\/, "", name)
            if (name in reference) name = reference[name]
            names[FNR - 1] = name
            count = FNR
        }
        END {
            print "// Written by scripts/sim/capture_sim.sh from the flop table of the structure check"
            print ""
            print "module capture_flops;"
            print ""
            print "  localparam int COUNT = " count ";"
            print "  bit state [COUNT];"
            print ""
            print "  task automatic deposit();"
            for (row = 0; row < count; row++) print "    capture_tb.harness.dut.\\" names[row] " .QN = state[" row "];"
            print "  endtask"
            print ""
            print "  task automatic sample();"
            for (row = 0; row < count; row++) print "    state[" row "] = capture_tb.harness.dut.\\" names[row] " .QN;"
            print "  endtask"
            print ""
            print "endmodule"
        }' "$pairs" "$folder/flops.txt" > "$access.$$" && mv "$access.$$" "$access" || fail "could not write $access"
}

test_access=$folder/capture_flops.sv
reference_access=$folder/capture_reference_flops.sv
write_access "$test_access" /dev/null
write_access "$reference_access" "$folder/name_pairs.txt"

# Build one model for each netlist
prepare_cells
sources=("${CELL_FILES[@]}" scripts/sim/capture_macros.sv scripts/sim/scan_harness.sv)
reference_model=$SIM_BUILD/capture/reference_$(basename "$(dirname "$CAPTURE_REFERENCE")")_$(basename "$CAPTURE_REFERENCE" .v)
verilate "$reference_model" capture_tb "${sources[@]}" "$reference_access" scripts/sim/capture_tb.sv "$CAPTURE_REFERENCE"
test_model=$SIM_BUILD/capture/model_$(basename "$CAPTURE_NETLIST" .v)
verilate "$test_model" capture_tb "${sources[@]}" "$test_access" scripts/sim/capture_tb.sv "$CAPTURE_NETLIST"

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
    fail "the reference run failed"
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
