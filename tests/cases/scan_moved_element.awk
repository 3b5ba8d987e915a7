# Scan definition with one element moved
# Move the 100th flop of chain 3 five places towards scan_out, so that the
# order no longer follows the netlist while the length stays the same.
/^- / { chain = $2; element = 0 }
chain == "chain_3" && /\( IN / {
    element++
    if (element == 100) { moved = $0; next }
    if (element == 105) { print; print moved; next }
}
{ print }
