# Bogor-MDS scan stitching

source [file join [file dirname [info script]] common.tcl]

load_stage 3_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Legalize first
# Global placement leaves a few cells over the predictor row, under the north
# pins, and the nearest free row can be 40 um away. Chains are judged by their
# links against the macro outlines, so they are stitched on legal positions.
detailed_placement -max_displacement {500 200}

# Find the clock port behind a clock pin
# Before the clock tree, a clock net reaches a flop through clock gates only.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$candidate getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk ring_clk}} {
        error "scan flop [$inst getName] is clocked from '$port', not clk or ring_clk"
    }
    dict set domain $inst $port
    lappend flops $inst
}
set flop_count [llength $flops]
puts "Scan flops: $flop_count"

# Outline the macro field
# The field is the array of eight store macros in the middle band. Links may
# pass over the predictor row and the payload macros, which stand inside the
# west band.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_store_buffer.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macro_boxes] != 8} {
    error "expected eight store macros, found [llength $macro_boxes]"
}

# Test a link against the store macros
# A link is routed as an L, so it crosses the field only when both of its
# L-shaped routes run through a store macro.
proc hits_macro {x0 y0 x1 y1} {
    global macro_boxes
    set x_low [expr {min($x0, $x1)}]
    set x_high [expr {max($x0, $x1)}]
    set y_low [expr {min($y0, $y1)}]
    set y_high [expr {max($y0, $y1)}]
    foreach box $macro_boxes {
        lassign $box xl yl xh yh
        if {$x_low < $xh && $x_high > $xl && $y_low < $yh && $y_high > $yl} {
            return 1
        }
    }
    return 0
}

proc crosses_macro {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set horizontal_first [expr {[hits_macro $x0 $y0 $x1 $y0] || [hits_macro $x1 $y0 $x1 $y1]}]
    if {!$horizontal_first} {
        return 0
    }
    return [expr {[hits_macro $x0 $y0 $x0 $y1] || [hits_macro $x0 $y1 $x1 $y1]}]
}

# Order a set of flops from a start point
# Each step takes the nearest flop whose link crosses no store macro. When
# every flop left lies across one, each of those is inserted where it adds
# the least wire without a crossing.
proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc nearest_order {members start} {
    set remaining [dict create]
    foreach inst $members {
        dict set remaining $inst [location $inst]
    }
    set order {}
    set here $start
    while {[dict size $remaining] > 0} {
        set candidates {}
        dict for {inst point} $remaining {
            lappend candidates [list [distance $here $point] $inst]
        }
        set chosen ""
        foreach candidate [lsort -integer -index 0 $candidates] {
            set inst [lindex $candidate 1]
            if {![crosses_macro $here [dict get $remaining $inst]]} {
                set chosen $inst
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        lappend order $chosen
        set here [dict get $remaining $chosen]
        dict unset remaining $chosen
    }

    # Insert the rest, nearest to the last ordered flop first, and retry those
    # that have no clear place until a round places none
    set pending {}
    dict for {inst point} $remaining {
        lappend pending [list [distance $here $point] $inst]
    }
    set pending [lmap entry [lsort -integer -index 0 $pending] {lindex $entry 1}]
    while {$pending ne {}} {
        set deferred {}
        foreach inst $pending {
            set point [dict get $remaining $inst]
            set best_cost ""
            set previous $start
            set count [llength $order]
            for {set position 0} {$position <= $count} {incr position} {
                if {$position < $count} {
                    set next [location [lindex $order $position]]
                    set cost [expr {[distance $previous $point] + [distance $point $next] - [distance $previous $next]}]
                } else {
                    set cost [distance $previous $point]
                }
                if {$best_cost eq "" || $cost < $best_cost} {
                    set clear [expr {![crosses_macro $previous $point] &&
                        ($position == $count || ![crosses_macro $point $next])}]
                    if {$clear} {
                        set best_cost $cost
                        set best_position $position
                    }
                }
                if {$position < $count} {
                    set previous $next
                }
            }
            if {$best_cost eq ""} {
                lappend deferred $inst
            } else {
                set order [linsert $order $best_position $inst]
            }
        }
        if {[llength $deferred] == [llength $pending]} {
            lappend order {*}$deferred
            break
        }
        set pending $deferred
    }
    return $order
}

# Order the flops along a Hilbert curve
# Cutting that order into equal pieces gives compact groups of flops, one for
# each chain, with lengths within one flop of each other.
proc hilbert_index {order x y} {
    set index 0
    for {set step [expr {$order / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$order - 1 - $x}]
                set y [expr {$order - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# One curve over the 1.6 to 1 die made groups that reached both above and
# below the predictor row, so each half of the die gets its own curve.
set die [$block getDieArea]
set half [expr {[$die dx] / 2.0}]
set grid 1024
set keyed {}
foreach inst $flops {
    lassign [location $inst] x y
    set side [expr {$x >= $half ? 1 : 0}]
    set gx [expr {min($grid - 1, int(($x - $side * $half) / $half * $grid))}]
    set gy [expr {min($grid - 1, int(double($y) / [$die dy] * $grid))}]
    lappend keyed [list [expr {$side * $grid * $grid + [hilbert_index $grid $gx $gy]}] $inst]
}
set curve {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend curve [lindex $entry 1]
}

set groups {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $scan_chains}]
    lappend groups [lrange $curve $first [expr {$last - 1}]]
    set first $last
}

# Pair groups with scan ports
# Groups and port pairs are both taken from west to east.
proc pin_location {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set centroids {}
foreach group $groups index [lsearch -all [lrepeat $scan_chains x] x] {
    set sum 0
    foreach inst $group {
        incr sum [lindex [location $inst] 0]
    }
    lappend centroids [list [expr {$sum / [llength $group]}] $index]
}
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports [list [lindex [pin_location "scan_in\[$chain\]"] 0] $chain]
}
set port_order {}
foreach entry [lsort -integer -index 0 $ports] {
    lappend port_order [lindex $entry 1]
}
set group_of_chain [dict create]
foreach entry [lsort -integer -index 0 $centroids] chain $port_order {
    dict set group_of_chain $chain [lindex $groups [lindex $entry 1]]
}

# Connect the scan enable
set enable_net [port_logic_net scan_enable]
foreach inst $flops {
    [$inst findITerm SE] connect $enable_net
}

# Stitch each chain
# Core clock flops come first and ring flops last, with one lockup latch on
# the launching clock where the chain changes clock. A chain must not end on
# the first stage of a synchronizer, so such a flop moves up one place.
set lockup [$db findMaster $lockup_master]
set definition [open $run_dir/scan_chains.txt w]
puts $definition "# Written by flow/scan_stitch.tcl"
puts $definition "# chain INDEX scan_in PORT scan_out PORT flops COUNT"
puts $definition "# then one line per element from scan_in: POSITION INSTANCE CLOCK (flops invert, latches do not)"
set lockups 0
set crossings 0
set longest 0
set long_links 0
set long_link [expr {30 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set group [dict get $group_of_chain $chain]
    set core_flops {}
    set ring_flops {}
    foreach inst $group {
        if {[dict get $domain $inst] eq "clk"} {
            lappend core_flops $inst
        } else {
            lappend ring_flops $inst
        }
    }
    set start [pin_location "scan_in\[$chain\]"]
    set order [nearest_order $core_flops $start]

    # Keep a synchronizer's first stage off the lockup latch that follows the
    # core flops, as off the chain's end below
    set last [expr {[llength $order] - 1}]
    if {$ring_flops ne {} && $last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    }
    if {$ring_flops ne {}} {
        set ring_start [expr {$order eq {} ? $start : [location [lindex $order end]]}]
        lappend order {*}[nearest_order $ring_flops $ring_start]
    }
    set tail [expr {[llength $order] - 1}]
    if {[string match *first_stage* [[lindex $order $tail] getName]]} {
        set order [lreplace $order [expr {$tail - 1}] $tail [lindex $order $tail] [lindex $order [expr {$tail - 1}]]]
        if {[string match *first_stage* [[lindex $order $tail] getName]]} {
            error "chain $chain ends on two synchronizer first stages"
        }
    }

    puts $definition "chain $chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] flops [llength $order]"
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_point $start
    set previous_clock ""
    set position 0
    foreach inst $order {
        set clock [dict get $domain $inst]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set launch [lindex $order [expr {$position - 1}]]
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
            lassign [location $launch] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous_net
            puts $definition "  lockup [$latch getName] $previous_clock"
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set point [location $inst]
        if {$position > 0} {
            if {[crosses_macro $previous_point $point]} {
                puts [format "Chain %d link into %s crosses the macro field (%.1f %.1f to %.1f %.1f)" $chain [$inst getName] [ord::dbu_to_microns [lindex $previous_point 0]] [ord::dbu_to_microns [lindex $previous_point 1]] [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
                incr crossings
            }
            lassign $previous_point px py
            lassign $point x y
            set length [expr {abs($x - $px) + abs($y - $py)}]
            set longest [expr {max($longest, $length)}]
            if {$length > $long_link} {
                incr long_links
                puts [format "Chain %d link into %s is %.1f um long" $chain [$inst getName] [ord::dbu_to_microns $length]]
            }
        }
        puts $definition "  $position [$inst getName] $clock"
        set previous_net [[$inst findITerm QN] getNet]
        set previous_point $point
        set previous_clock $clock
        incr position
    }

    # Take the output port off its constant and onto the last flop
    # Synthesis drives each scan_out from a tie cell through a buffer of its
    # own. Both go, with their nets, once nothing else reads them, since a
    # netlist written later would give an orphan net the port's name and so a
    # second driver.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous_net
    while {$old_net ne "NULL" && $old_net ne $previous_net
           && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            set next_net "NULL"
        } elseif {[string match BUF* $master]} {
            set next_net [[$driver findITerm A] getNet]
        } else {
            error "scan_out\[$chain\] was driven by [$driver getName] ($master), not a constant"
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        if {$next_net ne "NULL" && [llength [$next_net getITerms]] == 1} {
            set old_net $next_net
        } else {
            set old_net "NULL"
        }
    }
    puts [format "Chain %2d: %4d flops (%d ring), scan_in at x %.1f um" $chain [llength $order] \
        [llength $ring_flops] [ord::dbu_to_microns [lindex $start 0]]]
}
close $definition

# Buffer the scan ports at their pins, as the floorplan did the others
map_free_sites
set port_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^port_buffer_(\d+)$} [$inst getName] -> number]} {
        set port_buffers [expr {max($port_buffers, $number)}]
    }
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set farthest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set farthest [expr {max($farthest, [buffer_port [$block findBTerm $name] $buffer_master])}]
    }
}
puts [format "Buffered %d scan ports, farthest %.2f um from its pin" [expr {2 * $scan_chains}] [ord::dbu_to_microns $farthest]]
global_connect
keep_port_buffers PLACED

puts [format "Chains: %d, lockup latches %d, longest link %.1f um, %d links over 30 um, links across the macro field %d" \
    $scan_chains $lockups [ord::dbu_to_microns $longest] $long_links $crossings]
if {$crossings > 0} {
    error "$crossings chain links cross the macro field"
}

# Check every scan pin
foreach inst $flops {
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "[$inst getName]/$pin is unconnected"
        }
    }
}

save_stage 3_scan_stitch
