# Scan chain structure check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set netlist $::env(SCAN_NETLIST)
set definition_file $::env(SCAN_DEFINITION)
set table_file $::env(SCAN_TABLE)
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
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views_dir/fakeram7_256x32.lef
read_lef $views_dir/fakeregfile_64x64.lef
read_verilog $netlist
link_design bogor_mds
set block [ord::get_db_block]
puts "scan structure: read $netlist, [llength [$block getInsts]] instances"

# Read the chain definition
set chains [dict create]
set channel [open $definition_file r]
set line_number 0
set chain ""
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {$fields eq {} || [string index [lindex $fields 0] 0] eq "#"} {
        continue
    }
    if {[regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) flops (\d+)$} [join $fields " "] -> chain in_port out_port count]} {
        if {[dict exists $chains $chain]} {
            problem "line $line_number: chain $chain defined twice"
        }
        dict set chains $chain [dict create in $in_port out $out_port count $count elements {}]
    } elseif {$chain ne "" && [llength $fields] == 3 && [lindex $fields 0] eq "lockup"} {
        dict with chains $chain {
            lappend elements [list lockup [lindex $fields 1] [lindex $fields 2]]
        }
    } elseif {$chain ne "" && [llength $fields] == 3 && [string is integer -strict [lindex $fields 0]]} {
        dict with chains $chain {
            lappend elements [list flop [lindex $fields 1] [lindex $fields 2] [lindex $fields 0]]
        }
    } else {
        close $channel
        error "$definition_file line $line_number is not understood: $line"
    }
}
close $channel
if {[dict size $chains] != $chain_count} {
    problem "the definition has [dict size $chains] chains, not $chain_count"
}

# Trace a pin back through buffers and inverters to the pin or port that drives it
proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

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
        if {[string match *INV* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}

# Trace a clock pin back through buffers, inverters and clock gates to a port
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
            if {[string match *INV* $master]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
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
set seen [dict create]
set lengths {}
set table {}
set lockup_total 0
dict for {chain info} $chains {
    dict with info {}
    set flops 0
    set lockups 0
    set link_inversions 0
    set previous_clock ""
    set previous_kind ""
    set expected_position 0
    set in_bterm [$block findBTerm $in]
    set out_bterm [$block findBTerm $out]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        problem "chain $chain: port $in or $out is not in the netlist"
        continue
    }
    set previous_output [list port $in]
    foreach element $elements {
        lassign $element kind name clock position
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

        # Check the element and its clock
        if {$kind eq "flop"} {
            if {$position != $expected_position} {
                problem "chain $chain: position $position where $expected_position was expected"
            }
            incr expected_position
            incr flops
            if {![string match SDFH* $master]} {
                problem "chain $chain: $name is a $master, not a scan flop"
            }
            set data_pin [$inst findITerm SI]
            set output_pin QN
            set enable [$inst findITerm SE]
            if {$enable eq "NULL" || [clock_of $enable] ne "scan_enable"} {
                problem "chain $chain: $name/SE is not driven from scan_enable"
            }
            if {$previous_kind eq "flop" && $clock ne $previous_clock} {
                problem "chain $chain: no lockup latch between $previous_clock and $clock before $name"
            }
        } else {
            incr lockups
            if {![string match scan_lockup_* $name] || $master ne $lockup_master} {
                problem "chain $chain: lockup $name is a $master, expected $lockup_master named scan_lockup_*"
            }
            if {$previous_kind ne "flop"} {
                problem "chain $chain: lockup $name does not follow a flop"
            }
            if {$clock ne $previous_clock} {
                problem "chain $chain: lockup $name is on $clock, not on the launching clock $previous_clock"
            }
            set data_pin [$inst findITerm D]
            set output_pin Q
        }
        set actual_clock [clock_of [$inst findITerm CLK]]
        if {$actual_clock ne $clock} {
            problem "chain $chain: $name is clocked from '$actual_clock' in the netlist, '$clock' in the definition"
        }
        if {$kind eq "lockup" && [lindex $elements end] eq $element} {
            problem "chain $chain: ends on lockup $name"
        }

        # Check the link from the previous element
        if {$data_pin eq "NULL"} {
            problem "chain $chain: $name has no scan input pin"
        } elseif {$previous_output ne ""} {
            set source [trace_back $data_pin]
            set link_inversions [expr {$link_inversions + [lindex $source 2]}]
            if {[lrange $source 0 1] ne $previous_output} {
                problem "chain $chain: $name/[[$data_pin getMTerm] getName] is driven by [describe $source], not by [describe $previous_output]"
            }
        }
        set previous_output [list pin [$inst findITerm $output_pin]]
        if {$kind eq "lockup"} {
            set previous_kind lockup
        } else {
            if {$previous_kind eq "lockup" && $clock eq $previous_clock} {
                problem "chain $chain: lockup before $name stands where the clock does not change"
            }
            set previous_kind flop
            set previous_clock $clock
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
                if {[string match *INV* [[[$object getInst] getMaster] getName]]} {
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
    if {$flops != $count} {
        problem "chain $chain: the header gives $count flops, the chain lists $flops"
    }
    lappend lengths $flops
    incr lockup_total $lockups
    lappend table "$chain $count [expr {$count % 2}] $in $out"
    puts [format "scan structure: chain %2d  %4d flops  %d lockup  %s to %s  output %s" \
        $chain $flops $lockups $in $out [expr {$count % 2 ? "inverted" : "true"}]]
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

# Write the table for the shift bench
set channel [open $table_file w]
puts $channel [join $table \n]
close $channel

if {$problems ne {}} {
    puts "scan structure: problems found: [llength $problems]"
    exit 1
}
puts "scan structure: clean"
