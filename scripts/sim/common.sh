# Gate-level simulation helpers

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
VIEWS_DIR=${VIEWS_DIR:-build/views}
NETLIST_ODB=${NETLIST_ODB:-build/flow/bogor_mds/final.odb}
SCAN_DEFINITION=${SCAN_DEFINITION:-build/handoff/bogor_mds.scandef}
SIM_BUILD=${SIM_BUILD:-build/sim}
SIM_THREADS=${SIM_THREADS:-4}
CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Stop with a failure line
fail() {
    echo "$CHECK_NAME: $*"
    echo "${CHECK_NAME^^} FAIL"
    exit 1
}

progress() {
    echo "$CHECK_NAME: $*"
}

require_tool() {
    command -v "$1" >/dev/null || fail "$1 is not installed"
}

require_file() {
    [ -f "$1" ] || fail "$1 is missing"
}

# Write the netlist from the database, unless it was written from the same database
write_netlist() {
    local netlist=$1
    require_tool openroad
    require_tool flock
    require_file "$NETLIST_ODB"
    require_file "$VIEWS_DIR/fakeram7_256x32.lef"
    require_file "$VIEWS_DIR/fakeregfile_64x64.lef"
    local stamp=$netlist.sha
    local hash
    mkdir -p "$(dirname "$netlist")"

    # Hold a lock, since the scan and BIST checks share the netlist and may run together
    exec {lock}>"$netlist.lock"
    flock "$lock"
    hash=$(cat "$NETLIST_ODB" scripts/sim/write_netlist.tcl | sha256sum | cut -d' ' -f1)
    if [ -f "$netlist" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
        progress "netlist $netlist is up to date with $NETLIST_ODB"
        exec {lock}>&-
        return
    fi
    progress "writing $netlist from $NETLIST_ODB"
    rm -f "$stamp"
    FLOW_HOME=$FLOW_HOME VIEWS_DIR=$VIEWS_DIR NETLIST_ODB=$NETLIST_ODB NETLIST_OUT=$netlist \
        openroad -no_init -exit scripts/sim/write_netlist.tcl > "$netlist.log" 2>&1 \
        || { tail -n 20 "$netlist.log"; fail "openroad could not write the netlist, see $netlist.log"; }
    grep '^netlist:' "$netlist.log"
    echo "$hash" > "$stamp"
    exec {lock}>&-
}

# Check the chains of a netlist against the SCANDEF and write the bench tables
# The tables are written even when the check finds problems, so the benches
# still run and show what the problems do. STRUCTURE_STATUS keeps the result.
check_structure() {
    local netlist=$1
    local folder=$2
    require_tool openroad
    require_file "$netlist"
    require_file "$SCAN_DEFINITION"
    progress "netlist $netlist, chain definition $SCAN_DEFINITION"
    rm -f "$folder/chains.txt" "$folder/flops.txt"
    FLOW_HOME=$FLOW_HOME VIEWS_DIR=$VIEWS_DIR SCAN_NETLIST=$netlist SCAN_DEFINITION=$SCAN_DEFINITION \
        SCAN_TABLE=$folder/chains.txt SCAN_FLOP_TABLE=$folder/flops.txt \
        openroad -no_init -exit scripts/sim/scan_structure.tcl > "$folder/structure.log" 2>&1
    STRUCTURE_STATUS=$?
    grep '^scan structure:' "$folder/structure.log"
    if [ $STRUCTURE_STATUS -ne 0 ]; then
        grep -m 5 -E '^(Error|\[ERROR)' "$folder/structure.log"
        progress "structure check failed, see $folder/structure.log"
    fi
    [ -s "$folder/chains.txt" ] && [ -s "$folder/flops.txt" ] || fail "no chain table was written"
}

# Make the cell models for the LVT and SLVT cells at run time
# The platform has RVT models only, and the three flavours share their function,
# so the LVT and SLVT modules are renamed copies. The sequential cells come from
# dff.v and from this folder's own models.
prepare_cells() {
    local folder=$SIM_BUILD/cells
    mkdir -p "$folder"
    COMBINATIONAL_MODELS=()
    for group in AO INVBUF OA SIMPLE; do
        local file
        file=$(ls "$CELL_MODELS"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1)
        [ -n "$file" ] || fail "no $group model in $CELL_MODELS"
        COMBINATIONAL_MODELS+=("$file")
    done
    require_file "$CELL_MODELS/dff.v"
    CELL_FILES=("${COMBINATIONAL_MODELS[@]}" "$CELL_MODELS/dff.v" scripts/sim/asap7_sequential.v)
    for flavour in L SL; do
        sed -e "s/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$flavour/" \
            -e "s/^\(\`[A-Z_]*([A-Za-z0-9_]*_ASAP7_75t_\)R)/\1$flavour)/" \
            "${CELL_FILES[@]}" > "$folder/asap7_$flavour.v.$$"
        mv "$folder/asap7_$flavour.v.$$" "$folder/asap7_$flavour.v"
    done
    CELL_FILES+=("$folder/asap7_L.v" "$folder/asap7_SL.v")
}

# Build a Verilator model, unless its sources are unchanged
# The C++ of a whole netlist took 20 minutes to compile at the default -Os and
# takes about a minute at -O0, which also runs these benches in seconds.
verilate() {
    local folder=$1
    local top=$2
    shift 2
    require_tool verilator
    require_tool flock
    local stamp=$folder/sources.sha
    local hash
    mkdir -p "$folder"

    # Hold a lock, since the capture check and its cases share the reference model
    exec {lock}>"$folder.lock"
    flock "$lock"
    hash=$( { cat "$@"; echo "$top"; verilator --version; } | sha256sum | cut -d' ' -f1 )
    if [ -x "$folder/V$top" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
        progress "model $folder/V$top is up to date"
        exec {lock}>&-
        return
    fi
    progress "building $folder/V$top with Verilator, log in $folder/build.log"
    rm -f "$stamp"
    local start=$SECONDS
    verilator --binary --timing --x-initial unique --x-assign unique -j "$SIM_THREADS" \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module "$top" -Mdir "$folder" -o "V$top" "$@" > "$folder/build.log" 2>&1 \
        || { grep -m 20 '%Error' "$folder/build.log"; fail "Verilator could not build $top, see $folder/build.log"; }
    progress "built in $((SECONDS - start)) s"
    echo "$hash" > "$stamp"
    exec {lock}>&-
}
