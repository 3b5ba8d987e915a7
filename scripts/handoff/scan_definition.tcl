# Scan chain definition

source [file join [file dirname [info script]] .. sim scan_netlist.tcl]

set source_file $::env(SCAN_SOURCE)
set scandef_file $::env(SCANDEF_OUT)
set listing_file $::env(SCAN_LISTING_OUT)
set chain_count 16
set length_spread 2

set failures {}
proc failure {text} {
    global failures
    lappend failures $text
    puts "scan definition: ERROR $text"
}

# Remove the old definition, so a failed run leaves none behind
file delete -force $scandef_file $listing_file
file mkdir [file dirname $scandef_file] [file dirname $listing_file]

# Read the database, or a netlist written from one
if {[file extension $source_file] eq ".v"} {
    read_netlist $source_file
} else {
    read_db $source_file
}
set block [ord::get_db_block]
set design [$block getName]
set source_hash [lindex [exec sha256sum $source_file] 0]
set source_line "from $source_file (sha256 [string range $source_hash 0 15])"
puts "scan definition: read $source_file, [llength [$block getInsts]] instances"

# Trace each chain from its scan_in port to the scan_out port
# Every link must reach exactly one scan input (a flop's SI, a lockup latch's
# D or the chain's scan_out) through buffers, delay cells and inverters only.
set chains {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set elements {}
    set inverters 0
    set link_cells 0
    set traced 0
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        failure "chain $chain: port $in_port is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set from "port $in_port"
    while {1} {
        set loads [scan_loads $net]
        if {$loads eq {}} {
            failure "chain $chain: $from reaches no scan input"
            break
        }
        if {[llength $loads] > 1} {
            set reached [lmap load $loads {
                expr {[lindex $load 0] eq "port" ? [lindex $load 1] : "[[[lindex $load 1] getInst] getName]/[[[lindex $load 1] getMTerm] getName]"}
            }]
            failure "chain $chain: $from reaches [llength $loads] scan inputs ([join $reached {, }]), not one"
            break
        }
        lassign [lindex $loads 0] kind object inversions cells
        incr inverters $inversions
        incr link_cells $cells
        if {$kind eq "port"} {
            if {$object eq $out_port} {
                set traced 1
            } else {
                failure "chain $chain: $from reaches $object, not $out_port"
            }
            break
        }
        set inst [$object getInst]
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            failure "chain $chain: $from reaches $name a second time, which chain [dict get $chained $name] holds"
            break
        }
        dict set chained $name $chain
        set clock [clock_of [$inst findITerm CLK]]
        if {$clock eq ""} {
            failure "chain $chain: the clock pin of $name traces to no port"
        }
        if {$kind eq "flop"} {
            set pins {SI QN}
        } else {
            set pins {D Q}
        }
        lappend elements [list $kind $name [[$inst getMaster] getName] $clock {*}$pins]
        set net [[$inst findITerm [lindex $pins 1]] getNet]
        if {$net eq "NULL"} {
            failure "chain $chain: $name/[lindex $pins 1] is unconnected"
            break
        }
        set from $name
    }
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    lappend chains [dict create index $chain in $in_port out $out_port elements $elements \
        flops $flops lockups $lockups inverters $inverters cells $link_cells]
    puts [format "scan definition: chain %2d  %4d flops  %d lockup  %3d link cells  %s" \
        $chain $flops $lockups $link_cells [expr {$traced ? "traced to $out_port" : "not traced"}]]
}

# Check the lengths and that every scan flop is in a chain
set lengths [lmap entry $chains {dict get $entry flops}]
if {$lengths eq {}} {
    failure "no chain could be traced"
    exit 1
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > $length_spread} {
    failure "chain lengths run from $shortest to $longest flops, more than $length_spread apart"
}
set scan_flops 0
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            incr unchained
            if {$unchained <= 10} {
                failure "[$inst getName] is a scan flop in no chain"
            }
        }
    }
}
if {$unchained > 10} {
    failure "[expr {$unchained - 10}] more scan flops are in no chain"
}
set lockup_total [tcl::mathop::+ {*}[lmap entry $chains {dict get $entry lockups}]]
puts "scan definition: [llength $chains] chains, $scan_flops scan flops, $shortest to $longest a chain, $lockup_total lockup latches"
if {$failures ne {}} {
    puts "scan definition: [llength $failures] problems, nothing written"
    exit 1
}

# Describe a clock pin as its port and the edge or level that acts
proc clock_name {clock} {
    return [string trimleft $clock ~]
}

proc clock_action {kind clock} {
    set inverted [string match ~* $clock]
    if {$kind eq "flop"} {
        return [expr {$inverted ? "falling edge" : "rising edge"}]
    }
    return [expr {$inverted ? "transparent while [clock_name $clock] is high" : "transparent while [clock_name $clock] is low"}]
}

proc segment_line {first clock end} {
    return "  segment: positions $first to [expr {$end - 1}], [expr {$end - $first}] flops on [clock_name $clock], [clock_action flop $clock]"
}

# Write the SCANDEF
# One chain a scan port, in a partition of its own, since the chains mix
# clocks and their lockup latches stand where the clock changes. Latches
# carry no bit in shift, so they are BITS 0.
set channel [open $scandef_file w]
puts $channel "# Written by scripts/handoff/scan_definition.tcl $source_line"
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN $design ;"
puts $channel ""
puts $channel "SCANCHAINS [llength $chains] ;"
foreach entry $chains {
    dict with entry {}
    puts $channel ""
    puts $channel "- chain_$index"
    puts $channel "  + PARTITION chain_$index"
    puts $channel "  + START PIN $in"
    puts $channel "  + ORDERED"
    foreach element $elements {
        lassign $element kind name master clock in_pin out_pin
        set bits [expr {$kind eq "lockup" ? " ( BITS 0 )" : ""}]
        puts $channel "    $name ( IN $in_pin ) ( OUT $out_pin )$bits"
    }
    puts $channel "  + STOP PIN $out ;"
}
puts $channel ""
puts $channel "END SCANCHAINS"
puts $channel ""
puts $channel "END DESIGN"
close $channel

# Write the listing
set channel [open $listing_file w]
puts $channel "# Scan chains of $design"
puts $channel "# Written by scripts/handoff/scan_definition.tcl $source_line"
puts $channel "# Positions count flops from scan_in. Each flop is an SDFH cell read at QN, so"
puts $channel "# each inverts the bit it shifts. Lockup latches hold no bit in shift."
puts $channel ""
puts $channel [format "%-6s %-12s %-13s %6s %7s %11s  %s" chain scan_in scan_out flops lockups link_cells scan_out_polarity]
foreach entry $chains {
    dict with entry {}
    set polarity [expr {($flops + $inverters) % 2 ? "inverted" : "true"}]
    puts $channel [format "%-6d %-12s %-13s %6d %7d %11d  %s" $index $in $out $flops $lockups $cells $polarity]
}
puts $channel ""
puts $channel "[llength $chains] chains, $scan_flops scan flops, $shortest to $longest flops a chain, $lockup_total lockup latches"
foreach entry $chains {
    dict with entry {}
    puts $channel ""
    puts $channel "chain $index: $in to $out, $flops flops, lockup latches $lockups, link cells $cells (inverters $inverters)"

    # List the segments, one for each clock and edge
    set position 0
    set segment ""
    foreach element $elements {
        lassign $element kind name master clock
        if {$kind eq "lockup"} {
            if {$segment ne ""} {
                puts $channel [segment_line {*}$segment $position]
                set segment ""
            }
            puts $channel "  lockup latch: $name ($master) after position [expr {$position - 1}], on [clock_name $clock], [clock_action lockup $clock]"
            continue
        }
        if {$segment ne "" && [lindex $segment 1] ne $clock} {
            puts $channel [segment_line {*}$segment $position]
            set segment ""
        }
        if {$segment eq ""} {
            set segment [list $position $clock]
        }
        incr position
    }
    if {$segment ne ""} {
        puts $channel [segment_line {*}$segment $position]
    }

    # List the elements in shift order
    set position 0
    foreach element $elements {
        lassign $element kind name master clock
        if {$kind eq "lockup"} {
            puts $channel [format "  %5s %s %s %s" lockup $name [clock_name $clock] [lindex [clock_action lockup $clock] end]]
        } else {
            puts $channel [format "  %5d %s %s %s" $position $name [clock_name $clock] [lindex [clock_action flop $clock] 0]]
            incr position
        }
    }
}
close $channel

# Read the SCANDEF back through the DEF reader and compare it with the trace
read_def -incremental $scandef_file
set parsed [dict create]
foreach scan_chain [[$block getDft] getScanChains] {
    set names {}
    foreach partition [$scan_chain getScanPartitions] {
        foreach scan_list [$partition getScanLists] {
            foreach scan_inst [$scan_list getScanInsts] {
                lappend names [list [[$scan_inst getInst] getName] [$scan_inst getBits]]
            }
        }
    }
    dict set parsed [$scan_chain getName] $names
}
foreach entry $chains {
    dict with entry {}
    set expected [lmap element $elements {
        list [lindex $element 1] [expr {[lindex $element 0] eq "lockup" ? 0 : 1}]
    }]
    if {![dict exists $parsed chain_$index]} {
        failure "the DEF reader found no chain_$index in $scandef_file"
    } elseif {[dict get $parsed chain_$index] ne $expected} {
        failure "the DEF reader reads chain_$index of $scandef_file otherwise than it was traced"
    }
}
if {$failures ne {}} {
    file delete -force $scandef_file $listing_file
    puts "scan definition: the written definition does not read back, nothing kept"
    exit 1
}
puts "scan definition: $scandef_file reads back through the DEF reader, [dict size $parsed] chains"
puts "scan definition: wrote $scandef_file and $listing_file"
