# Release netlist with registers named as another synthesis may name them
# Name the flops of u_queue_bank_1.slot_lq_index[3][112] by the [12][28] view
# of the same bits, and u_mbist.bist_mode by its merged twin u_mbist.running.
# With -v swap=1 the first two bits also trade names, which the comparison
# must show as two changed registers.

BEGIN {
    prefix = "\\u_queue_bank_1.slot_lq_index["
}

index($0, prefix) {
    start = index($0, prefix) + length(prefix)
    rest = substr($0, start)
    if (match(rest, /^[0-9]+\]\[[0-9]+\]\$/)) {
        split(substr(rest, 1, RLENGTH - 2), parts, /\]\[/)
        flat = parts[1] * 112 + parts[2]
        if (swap && flat < 2) {
            flat = 1 - flat
        }
        $0 = substr($0, 1, start - 1) int(flat / 28) "][" flat % 28 "]$" substr(rest, RLENGTH + 1)
        renamed++
    }
}

index($0, "\\u_mbist.bist_mode$") {
    sub(/\\u_mbist\.bist_mode\$/, "\\u_mbist.running$")
    renamed++
}

{ print }

END {
    if (renamed != 337) {
        print "eco_registers_rename: renamed " renamed + 0 " flops, expected 337" > "/dev/stderr"
        exit 1
    }
}
