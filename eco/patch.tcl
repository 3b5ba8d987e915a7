# Bogor-MDS ECO netlist patch and placement

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Note every start cell and its placement status
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Apply the edits of eco/cone_patch.py
set new_cells {}
set registers {}
set siblings {}
set touched {}
set dropped {}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    return $net
}
proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name is not in the database"
    }
    return $inst
}
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master} {
    global new_cells
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        error "master $master is not in the libraries"
    }
    odb::dbInst_create [ord::get_db_block] $library_master $name
    lappend new_cells $name
}
proc eco_register {name master} {
    global registers
    eco_cell $name $master
    lappend registers $name
}
proc eco_siblings {name names} {
    global siblings
    dict set siblings $name $names
}
# Connect a pin, also to a net that the flow keeps from repair (a port net
# such as trst_n), which stays kept
proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}
proc eco_connect {cell pin net} {
    global touched
    set iterm [[find_cell $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cell $cell has no pin $pin"
    }
    connect_kept $iterm [find_net $net]
    dict set touched $net 1
}
proc eco_reconnect {cell pin net} {
    global touched
    set iterm [[find_cell $cell] findITerm $pin]
    set old_net [$iterm getNet]
    dict set touched [$old_net getName] 1
    set kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $kept
    connect_kept $iterm [find_net $net]
    dict set touched $net 1
    puts "ECO: $cell/$pin now reads $net"
}
proc eco_drop_register {cell} {
    global dropped
    find_cell $cell
    lappend dropped $cell
}
proc eco_remove {cell} {
    global touched
    set inst [find_cell $cell]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    puts "ECO: removed $cell"
}
source $::env(ECO_EDITS)
puts "ECO: [llength $new_cells] cells added, [llength $registers] of them registers"

# Remove the nets that the removed cells leave without pins
proc remove_empty_nets {} {
    global touched
    foreach name [dict keys $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }
}
remove_empty_nets

# Place each new cell at the mean of the placed pins on its nets
# Cells that only reach other new cells take their neighbours' places,
# so the means are taken again until they settle.
remove_fillers
set places {}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $places $other_name]} {
                    lassign [dict get $places $other_name] x y
                } elseif {[dict exists $start_status $other_name]} {
                    lassign [$other_inst getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {$xs ne {}} {
            dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach name $new_cells {
    if {![dict exists $places $name]} {
        error "new cell $name reaches no placed cell"
    }
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
}

# Spread a large patch by global placement with every start cell locked
# Placed at their means, ECO 2's 2,563 cells crowd one band of the core and
# its route can't finish (runs/eco2.rst, runs 32 and 33). ECO 1 keeps the
# means, which its 44 cells were released with. Incremental mode is not used,
# because it sets the target density from the new cells' area alone (0.077
# for ECO 2) and so spreads them over the whole core (run 35).
if {$::env(ECO_PLACE) eq "global"} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name $new_cells {
        [$block findInst $name] setPlacementStatus NONE
    }
    global_placement -skip_io -density $::env(ECO_DENSITY)
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    puts "ECO: placed [llength $new_cells] new cells by global placement"
} elseif {$::env(ECO_PLACE) ne "mean"} {
    error "ECO_PLACE is $::env(ECO_PLACE), not mean or global"
}

# Clock each new register from its nearest sibling, with the sibling's scan enable
proc distance {inst other} {
    lassign [$inst getLocation] x0 y0
    lassign [$other getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}
foreach name $registers {
    set inst [$block findInst $name]
    set nearest ""
    foreach sibling [dict get $siblings $name] {
        set other [find_cell $sibling]
        if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} {
            set nearest $other
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    puts "ECO: $name takes CLK from [[[$inst findITerm CLK] getNet] getName] and SE from [[[$inst findITerm SE] getNet] getName] of [$nearest getName]"
}

# Trace each net back to the clock port that drives it
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                        set root [clock_root [$input getNet]]
                    }
                }
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

# Trace the scan chains from scan_in through buffers to scan_out
# A link is the net that ends on the next element's scan input, which may
# sit behind hold buffers on the scan path.
proc scan_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "scan element [$inst getName] has no output"
}
proc next_element {net} {
    set queue [list $net]
    while {$queue ne {}} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName] $current]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
                return [list cell $inst $current]
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set elements {}
    while 1 {
        set next [next_element $net]
        if {$next eq {}} {
            error "chain $chain stops after [llength $elements] elements"
        }
        lassign $next kind object link
        if {$kind eq "port"} {
            break
        }
        lappend elements [list $object $link]
        set net [scan_output $object]
    }
    dict set chains $chain $elements
}

# Take each removed register out of its chain
# The next element's scan input takes the removed register's own link, and
# the buffers that carried its output along the chain go with it.
proc has_no_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}
foreach name $dropped {
    set inst [find_cell $name]
    set found ""
    dict for {chain elements} $chains {
        for {set position 0} {$position < [llength $elements]} {incr position} {
            if {[lindex $elements $position 0] eq $inst} {
                set found [list $chain $position]
            }
        }
    }
    if {$found eq ""} {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            error "removed scan register $name is in no chain"
        }
        eco_remove $name
        continue
    }
    lassign $found chain position
    set elements [dict get $chains $chain]
    set link [lindex $elements $position 1]
    if {$position + 1 >= [llength $elements]} {
        error "removed register $name ends chain $chain, which drives scan_out"
    }
    lassign [lindex $elements [expr {$position + 1}]] next next_link
    set pin [expr {[string match DLL* [[$next getMaster] getName]] ? "D" : "SI"}]
    set scan_input [$next findITerm $pin]
    $scan_input disconnect
    $scan_input connect $link
    dict set touched [$link getName] 1
    set output [scan_output $inst]
    set queue [list $next_link]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        if {$net eq $output || ![has_no_loads $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
                set buffer_input [[$buffer findITerm A] getNet]
                puts "ECO: removed chain buffer [$buffer getName]"
                odb::dbInst_destroy $buffer
                lappend queue $buffer_input
            }
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ![has_no_loads $net]} {
            error "removed register $name still drives [$net getName]"
        }
    }
    set elements [lreplace $elements $position [expr {$position + 1}] [list $next $link]]
    dict set chains $chain $elements
    eco_remove $name
}
remove_empty_nets

# Count each chain's flops and note its tail's clock
set lengths {}
dict for {chain elements} $chains {
    set flops 0
    foreach element $elements {
        if {[string match SDF* [[[lindex $element 0] getMaster] getName]]} {
            incr flops
        }
    }
    dict set lengths $chain $flops
    set tail [lindex $elements end 0]
    dict set tails $chain [clock_root [[$tail findITerm CLK] getNet]]
}
puts "ECO: chain lengths before [join [dict values $lengths] { }]"

# Insert each new register into the nearest link of its own clock
# A ring_clk register joins a chain whose tail is on ring_clk, and no such
# chain takes more than its share of them. A clk register joins a chain of
# the shortest length, so the chains that lost removed registers fill up
# first and the chains stay within two flops of each other. A link between
# two elements of the register's clock needs no lockup latch.
set share [expr {([llength $registers] + $scan_chains - 1) / $scan_chains}]
set used {}
set ordered [concat [lsearch -all -inline $registers *ring_config*] [lsearch -all -inline -not $registers *ring_config*]]
foreach name $ordered {
    set inst [$block findInst $name]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    set minimum [tcl::mathfunc::min {*}[dict values $lengths]]
    set best ""
    dict for {chain elements} $chains {
        if {$clock eq "ring_clk" && [llength [lsearch -all $used $chain]] >= $share} {
            continue
        }
        if {$clock eq "ring_clk" && [dict get $tails $chain] ne "ring_clk"} {
            continue
        }
        if {$clock ne "ring_clk" && [dict get $lengths $chain] != $minimum} {
            continue
        }
        set previous ""
        foreach element $elements {
            lassign $element next link
            if {$previous ne "" && [string match SDF* [[$previous getMaster] getName]] && [string match SDF* [[$next getMaster] getName]]
                && [clock_root [[$previous findITerm CLK] getNet]] eq $clock && [clock_root [[$next findITerm CLK] getNet]] eq $clock} {
                set cost [expr {[distance $inst $previous] + [distance $inst $next]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $chain $previous $next $link]
                }
            }
            set previous $next
        }
    }
    if {$best eq ""} {
        error "no link of clock $clock is free for $name"
    }
    lassign $best cost chain previous next link
    set scan_input [$next findITerm SI]
    $scan_input disconnect
    [$inst findITerm SI] connect $link
    $scan_input connect [[$inst findITerm QN] getNet]
    dict set touched [$link getName] 1
    set elements [dict get $chains $chain]
    set position [lsearch -exact -index 0 $elements $next]
    dict set chains $chain [lreplace $elements $position $position [list $inst $link] [list $next [[$inst findITerm QN] getNet]]]
    lappend used $chain
    dict incr lengths $chain
    puts [format "ECO: %s joins chain %d between %s and %s, %.1f um of detour" $name $chain \
        [$previous getName] [$next getName] [ord::dbu_to_microns $cost]]
}
puts "ECO: chain lengths after [join [dict values $lengths] { }]"
set spread [expr {[tcl::mathfunc::max {*}[dict values $lengths]] - [tcl::mathfunc::min {*}[dict values $lengths]]}]
if {$spread > 2} {
    error "the chains differ by $spread flops"
}

# Legalize the new cells with every start cell locked
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
foreach name $new_cells {
    lassign [dict get $places $name] x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    puts [format "ECO: placed %s (%s) %.2f um from its mean" $name [[[$block findInst $name] getMaster] getName] \
        [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
check_placement -verbose
global_connect

# List the new cells and the touched nets
set channel [open $run_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel
puts "ECO: [dict size $touched] touched nets in $run_dir/touched_nets.txt"
set channel [open $run_dir/new_cells.txt w]
puts $channel [join $new_cells \n]
close $channel
save_stage 2_patched
