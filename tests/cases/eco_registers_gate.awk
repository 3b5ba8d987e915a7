# Release netlist with one gate of one register's cone changed
# Give the gate that drives the D pin of u_register_ring.core_config[3] the
# opposite function on the same pins. Read the netlist twice, as in
# awk -f eco_registers_gate.awk NETLIST NETLIST, since the first pass finds the net.

BEGIN {
    register = "\\u_register_ring.core_config[3]$"
    swap["BUFx2"] = "INVx1"
    swap["INVx1"] = "BUFx2"
    swap["AND2x2"] = "OR2x2"
    swap["OR2x2"] = "AND2x2"
    swap["AND3x1"] = "OR3x1"
    swap["OR3x1"] = "AND3x1"
    swap["NAND2x1"] = "NOR2x1"
    swap["NOR2x1"] = "NAND2x1"
    swap["AO21x1"] = "OA21x2"
    swap["OA21x2"] = "AO21x1"
    swap["AOI21x1"] = "OAI21x1"
    swap["OAI21x1"] = "AOI21x1"
    swap["XOR2x2"] = "XNOR2x2"
    swap["XNOR2x2"] = "XOR2x2"
}

# Find the register's D net in the first pass
FNR == NR {
    if (index($2, register) == 1) {
        inside = 1
    }
    if (inside && match($0, /\.D\(.*\)/)) {
        net = substr($0, RSTART + 3, RLENGTH - 4)
        inside = 0
    }
    next
}

# Hold each cell until its end, then swap the driver of that net
/^  [A-Za-z][A-Za-z0-9_]* .* \($/ {
    held = $0
    holding = 1
    next
}
holding {
    held = held "\n" $0
    if ($0 ~ /^  \);/) {
        holding = 0
        if (net != "" && index(held, ".Y(" net ")")) {
            split(held, first, " ")
            base = first[1]
            sub(/_ASAP7_75t_.*/, "", base)
            if (!(base in swap)) {
                print "eco_registers_gate: no swap for " first[1] > "/dev/stderr"
                failed = 1
                exit 1
            }
            sub(base, swap[base], held)
            changed++
        }
        print held
    }
    next
}
{ print }

END {
    if (failed) {
        exit 1
    }
    if (net == "" || changed != 1) {
        print "eco_registers_gate: found the D net '" net "' and changed " changed + 0 " gates" > "/dev/stderr"
        exit 1
    }
}
