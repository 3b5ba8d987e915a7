# Scan netlist tracing

# Read a Verilog netlist with the platform's and the macros' LEF
proc read_netlist {netlist} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::env(VIEWS_DIR)/fakeram7_256x32.lef
    read_lef $::env(VIEWS_DIR)/fakeregfile_64x64.lef
    read_verilog $netlist
    link_design bogor_mds
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc is_inverter {master} {
    return [string match *INV* $master]
}

proc is_lockup {master} {
    return [string match DLL* $master]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Find the input port or output pin that drives a net
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

# Trace a clock pin back through buffers, inverters and clock gates to a port
# An odd number of inverters on the way gives the port name with a leading ~.
proc clock_of {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [driver $net] kind object
        if {$kind eq "port"} {
            return [expr {$inversions % 2 ? "~$object" : $object}]
        }
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            if {[is_inverter $master]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# List the scan inputs that a net reaches through buffers, delay cells and inverters
# Each entry is {flop ITERM INVERSIONS CELLS}, {lockup ITERM INVERSIONS CELLS}
# or {port NAME INVERSIONS CELLS}, with the inverters and all cells passed on
# the way. Functional loads and ports are left out, so one entry means a clean
# link.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0 0]]
    set visited [dict create]
    while {$queue ne {}} {
        set queue [lassign $queue entry]
        lassign $entry net inversions cells
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions $cells]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $iterm $inversions $cells]
            } elseif {[is_lockup $master] && $pin eq "D"} {
                lappend found [list lockup $iterm $inversions $cells]
            } elseif {[is_repeater $master] && $pin eq "A"} {
                set output [output_iterm $inst]
                if {$output ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + [is_inverter $master]}] [expr {$cells + 1}]]
                }
            }
        }
    }
    return $found
}
