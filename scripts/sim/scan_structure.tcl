# Scan chain structure check

source [file join [file dirname [info script]] scan_netlist.tcl]

set netlist $::env(SCAN_NETLIST)
set definition_file $::env(SCAN_DEFINITION)
set table_file $::env(SCAN_TABLE)
set flop_table_file $::env(SCAN_FLOP_TABLE)
set chain_count 16
set lockup_master DLLx1_ASAP7_75t_R

set problems {}
proc problem {text} {
    global problems
    lappend problems $text
    if {[llength $problems] <= 40} {
        puts "scan structure: ERROR $text"
    }
}

# Read the netlist
read_netlist $netlist
set block [ord::get_db_block]
puts "scan structure: read $netlist, [llength [$block getInsts]] instances"

# Read the SCANCHAINS section of the SCANDEF
# Each chain becomes {in PORT out PORT elements {{NAME IN OUT BITS} ...}}.
# The bench needs the order, so FLOATING elements are refused.
proc scandef_error {text} {
    global definition_file
    error "$definition_file: $text"
}

proc take {expected} {
    upvar tokens tokens
    set tokens [lassign $tokens token]
    if {$expected ne "" && $token ne $expected} {
        scandef_error "'$expected' expected, '$token' found"
    }
    return $token
}

set channel [open $definition_file r]
set text [regsub -all -line {(^|\s)#.*$} [read $channel] " "]
close $channel
set tokens [regexp -all -inline {\S+} $text]
set start [lsearch -exact $tokens SCANCHAINS]
if {$start < 0} {
    scandef_error "no SCANCHAINS section"
}
set tokens [lrange $tokens $start end]
take SCANCHAINS
set declared [take ""]
take ";"
set chains [dict create]
while {[lindex $tokens 0] eq "-"} {
    take -
    set chain_name [take ""]
    set in ""
    set out ""
    set elements {}
    while {[lindex $tokens 0] eq "+"} {
        take +
        set keyword [take ""]
        switch -- $keyword {
            PARTITION {
                take ""
                if {[lindex $tokens 0] eq "MAXBITS"} {
                    take MAXBITS
                    take ""
                }
            }
            START -
            STOP {
                if {[take ""] ne "PIN"} {
                    scandef_error "chain $chain_name starts or stops on an instance, not a port"
                }
                set port [take ""]
                if {$keyword eq "START"} {
                    set in $port
                } else {
                    set out $port
                }
            }
            ORDERED {
                while {[lindex $tokens 0] ni {+ ; ""}} {
                    set element [list [take ""] "" "" 1]
                    while {[lindex $tokens 0] eq "("} {
                        take "("
                        set field [take ""]
                        set value [take ""]
                        take ")"
                        switch -- $field {
                            IN {lset element 1 $value}
                            OUT {lset element 2 $value}
                            BITS {lset element 3 $value}
                            default {scandef_error "unknown field $field of [lindex $element 0]"}
                        }
                    }
                    lappend elements $element
                }
            }
            default {
                scandef_error "chain $chain_name has $keyword, which the bench cannot follow"
            }
        }
    }
    take ";"
    if {![regexp {^scan_in\[(\d+)\]$} $in -> chain]} {
        scandef_error "chain $chain_name does not start on a scan_in port"
    }
    if {[dict exists $chains $chain]} {
        problem "$chain_name starts on $in, as another chain does"
    }
    dict set chains $chain [dict create name $chain_name in $in out $out elements $elements]
}
take END
take SCANCHAINS
puts "scan structure: read $definition_file, [dict size $chains] chains"
if {$declared != [dict size $chains]} {
    problem "SCANCHAINS declares $declared chains and lists [dict size $chains]"
}
if {[dict size $chains] != $chain_count} {
    problem "the definition has [dict size $chains] chains, not $chain_count"
}

# Trace a pin back through buffers and inverters to the pin or port that drives it
proc trace_back {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none "" $inversions]
        }
        lassign [driver $net] kind object
        if {$kind ne "pin"} {
            return [list $kind $object $inversions]
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {![is_repeater $master]} {
            return [list pin $object $inversions]
        }
        if {[is_inverter $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}

proc describe {source} {
    lassign $source kind object
    if {$kind eq "pin"} {
        return "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } elseif {$kind eq "port"} {
        return "port $object"
    }
    return "nothing"
}

# Check each chain from scan_in to scan_out
# The flop table gives, for each flop, the inversions from scan_in to its QN
# and from its QN to scan_out, which the capture bench needs to load and
# unload it, and the clock that captures it.
set seen [dict create]
set lengths {}
set table {}
set flop_table {}
set lockup_total 0
foreach chain [lsort -integer [dict keys $chains]] {
    dict with chains $chain {}
    set flops 0
    set lockups 0
    set link_inversions 0
    set previous_clock ""
    set previous_kind ""
    set chain_flops {}
    if {$in ne "scan_in\[$chain\]" || $out ne "scan_out\[$chain\]"} {
        problem "chain $chain: runs from $in to $out, not scan_in\[$chain\] to scan_out\[$chain\]"
    }
    set in_bterm [$block findBTerm $in]
    set out_bterm [$block findBTerm $out]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        problem "chain $chain: port $in or $out is not in the netlist"
        continue
    }
    set previous_output [list port $in]
    foreach element $elements {
        lassign $element name in_pin out_pin bits
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            problem "chain $chain: $name is not in the netlist"
            set previous_output ""
            continue
        }
        if {[dict exists $seen $name]} {
            problem "chain $chain: $name is also in chain [dict get $seen $name]"
        }
        dict set seen $name $chain
        set master [[$inst getMaster] getName]
        set clock [clock_of [$inst findITerm CLK]]

        # Check the element, its pins and its clock
        if {[string match SDFH* $master]} {
            set kind flop
            if {"$in_pin $out_pin $bits" ne "SI QN 1"} {
                problem "chain $chain: flop $name is given IN $in_pin OUT $out_pin BITS $bits, not SI, QN and one bit"
            }
            set enable [$inst findITerm SE]
            if {$enable eq "NULL" || [clock_of $enable] ne "scan_enable"} {
                problem "chain $chain: $name/SE is not driven from scan_enable"
            }
            if {$previous_kind eq "flop" && $clock ne $previous_clock} {
                problem "chain $chain: no lockup latch between $previous_clock and $clock before $name"
            }
            incr flops
        } elseif {[is_lockup $master]} {
            set kind lockup
            incr lockups
            if {"$in_pin $out_pin $bits" ne "D Q 0"} {
                problem "chain $chain: lockup $name is given IN $in_pin OUT $out_pin BITS $bits, not D, Q and no bit"
            }
            if {![string match scan_lockup_* $name] || $master ne $lockup_master} {
                problem "chain $chain: lockup $name is a $master, expected $lockup_master named scan_lockup_*"
            }
            if {$previous_kind ne "flop"} {
                problem "chain $chain: lockup $name does not follow a flop"
            }
            if {$clock ne $previous_clock} {
                problem "chain $chain: lockup $name is on $clock, not on the launching clock $previous_clock"
            }
            if {[lindex $elements end] eq $element} {
                problem "chain $chain: ends on lockup $name"
            }
        } else {
            problem "chain $chain: $name is a $master, neither a scan flop nor a lockup latch"
            set previous_output ""
            continue
        }
        if {$clock ni {clk ring_clk}} {
            problem "chain $chain: $name is clocked from '$clock', not clk or ring_clk"
        }

        # Check the link from the previous element
        set data_pin [$inst findITerm $in_pin]
        if {$data_pin eq "NULL"} {
            problem "chain $chain: $name has no pin $in_pin"
        } elseif {$previous_output ne ""} {
            set source [trace_back $data_pin]
            set link_inversions [expr {$link_inversions + [lindex $source 2]}]
            if {[lrange $source 0 1] ne $previous_output} {
                problem "chain $chain: $name/$in_pin is driven by [describe $source], not by [describe $previous_output]"
            }
        }
        set previous_output [list pin [$inst findITerm $out_pin]]
        if {$kind eq "lockup"} {
            set previous_kind lockup
        } else {
            if {$previous_kind eq "lockup" && $clock eq $previous_clock} {
                problem "chain $chain: lockup before $name stands where the clock does not change"
            }
            set previous_kind flop
            set previous_clock $clock
            lappend chain_flops [list $name [expr {($flops + $link_inversions) % 2}] $clock]
        }
    }

    # Check the link to scan_out
    if {$previous_output ne ""} {
        set net [$out_bterm getNet]
        set source [list none "" 0]
        if {$net ne "NULL"} {
            lassign [driver $net] kind object
            if {$kind eq "pin" && [is_repeater [[[$object getInst] getMaster] getName]]} {
                set source [trace_back [[$object getInst] findITerm A]]
                if {[is_inverter [[[$object getInst] getMaster] getName]]} {
                    lset source 2 [expr {[lindex $source 2] + 1}]
                }
            } else {
                set source [list $kind $object 0]
            }
        }
        set link_inversions [expr {$link_inversions + [lindex $source 2]}]
        if {[lrange $source 0 1] ne $previous_output} {
            problem "chain $chain: $out is driven by [describe $source], not by [describe $previous_output]"
        }
    }
    if {$link_inversions % 2} {
        problem "chain $chain: the links hold an odd number of inverters"
    }
    set inverted [expr {($flops + $link_inversions) % 2}]
    set position 0
    foreach entry $chain_flops {
        lassign $entry name in_parity flop_clock
        if {$flop_clock eq ""} {
            set flop_clock none
        }
        lappend flop_table "$chain $position $in_parity [expr {$inverted ^ $in_parity}] $flop_clock $name"
        incr position
    }
    lappend lengths $flops
    incr lockup_total $lockups
    lappend table "$chain $flops $inverted $in $out"
    puts [format "scan structure: chain %2d  %4d flops  %d lockup  %s to %s  output %s" \
        $chain $flops $lockups $in $out [expr {$inverted ? "inverted" : "true"}]]
}

# Check the lengths and that every scan flop and lockup is in a chain
if {$lengths ne {}} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan structure: lengths $shortest to $longest flops, $lockup_total lockup latches"
    if {$longest - $shortest > 2} {
        problem "chain lengths differ by [expr {$longest - $shortest}] flops, more than 2"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master] || [string match scan_lockup_* $name]} {
        incr scan_flops
        if {![dict exists $seen $name]} {
            problem "$name ($master) is in no chain"
        }
    }
}
puts "scan structure: $scan_flops scan flops and lockup latches in the netlist, [dict size $seen] in the definition"

# Write the tables for the benches
set channel [open $table_file w]
puts $channel [join $table \n]
close $channel
set channel [open $flop_table_file w]
puts $channel [join $flop_table \n]
close $channel

if {$problems ne {}} {
    puts "scan structure: problems found: [llength $problems]"
    exit 1
}
puts "scan structure: clean"
