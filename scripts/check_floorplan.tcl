# Bogor-MDS floorplan and scan check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set run_dir [expr {[info exists ::env(FLOW_RUN_DIR)] ? $::env(FLOW_RUN_DIR) : "$project_dir/build/flow/bogor_mds"}]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "check: $name ok ($detail)"
    } else {
        puts "check: $name FAILED ($detail)"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Read the placed design
foreach file [list $run_dir/2_floorplan.odb $run_dir/4_placed.odb $run_dir/scan_chains.txt] {
    if {![file exists $file]} {
        puts "check: $file is missing"
        exit 1
    }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $run_dir/2_floorplan.odb
read_db $run_dir/4_placed.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

proc instance_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Check utilization
# The starting figure counts the synthesized cells and the macros over the
# core, and must be within one point of 54%.
set start_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    if {![regexp {^TAPCELL} [[$inst getMaster] getName]]} {
        set start_area [expr {$start_area + [instance_area $inst]}]
    }
}
set start_pct [expr {100.0 * $start_area / $core_area}]
result "starting utilization" [expr {abs($start_pct - 54.0) <= 1.0}] [format "%.1f%% of %.0f um2" $start_pct $core_area]

set placed_area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        set placed_area [expr {$placed_area + [instance_area $inst]}]
        if {![[$inst getMaster] isBlock] && ![regexp {^TAPCELL} [[$inst getMaster] getName]]} {
            incr cells
        }
    }
}
puts [format "check: placed utilization %.1f%%, %d standard cells" [expr {100.0 * $placed_area / $core_area}] $cells]

# Check the outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result "outline" [expr {abs($ratio - 1.6) <= 0.01}] [format "%.3f x %.3f um, %.3f to 1" [microns [$die dx]] [microns [$die dy]] $ratio]

# Check macros and keep-outs
# Every macro has a placement blockage at least 2 um beyond its east and west
# edges, where the pins are, and two rows (0.54 um) beyond its north and south
# edges, and no standard cell lies closer than that.
set halo [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set halo_y [expr {int(0.54 * [$block getDbUnitsPerMicron])}]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
result "macro count" [expr {[dict size $macros] == 14}] "[dict size $macros] macros"

set unguarded {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set guarded 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= max([$box yMin] - $halo_y, [$core yMin]) &&
            [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= min([$box yMax] + $halo_y, [$core yMax])} {
            set guarded 1
        }
    }
    if {!$guarded} {
        lappend unguarded $name
    }
}
result "macro keep-outs" [expr {$unguarded eq {}}] "[expr {[dict size $macros] - [llength $unguarded]}] of [dict size $macros] guarded $unguarded"

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict for {name macro} $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
            [$box yMax] > [$macro_box yMin] - $halo_y && [$box yMin] < [$macro_box yMax] + $halo_y} {
            incr intruders
            puts "check: [$inst getName] lies within the keep-out of $name"
            break
        }
    }
}
result "cells outside keep-outs" [expr {$intruders == 0}] "$intruders cells inside"

# Check orientation
# Kit macros have their pins on the west edge. Each facing pair has its left
# macro in MY and its right macro in R0, at one height, with the pin edges
# facing across a channel. Payload macros face their queue banks to the west.
proc macro {name} {
    global macros
    foreach key [dict keys $macros $name] {
        return [dict get $macros $key]
    }
    error "no macro matches $name"
}

set pairs {}
foreach bank {0 1} {
    foreach kind {data address} {
        lappend pairs [list "u_store_buffer.u_${kind}_q${bank}_even.*" "u_store_buffer.u_${kind}_q${bank}_odd.*"]
    }
}
lappend pairs {u_predictor.u_bank_0.* u_predictor.u_bank_1.*} {u_predictor.u_bank_2.* u_predictor.u_bank_3.*}
set bad_pairs {}
foreach pair $pairs {
    lassign $pair left_name right_name
    set left [macro $left_name]
    set right [macro $right_name]
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" ||
        [$left_box yMin] != [$right_box yMin] || [$left_box xMax] >= [$right_box xMin]} {
        lappend bad_pairs "$left_name/$right_name"
    }
}
foreach name {u_queue_bank_0.u_payload.* u_queue_bank_1.u_payload.*} {
    if {[[macro $name] getOrient] ne "R0"} {
        lappend bad_pairs $name
    }
}
result "facing pairs" [expr {$bad_pairs eq {}}] "[llength $pairs] pairs $bad_pairs"

# Check bands
# The west band holds the predictor row and the payload macros, the middle
# band the store macros. No macro of one band overlaps the other in x, the
# predictor row stands along the north edge, and no payload macro stands under it.
proc extent {patterns} {
    global macros
    set low ""
    set high ""
    foreach pattern $patterns {
        foreach key [dict keys $macros $pattern] {
            set box [[dict get $macros $key] getBBox]
            set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
            set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
        }
    }
    return [list $low $high]
}
lassign [extent {u_predictor.* u_queue_bank_*}] west_low west_high
lassign [extent {u_store_buffer.*}] middle_low middle_high
lassign [extent {u_predictor.*}] predictor_low predictor_high
lassign [extent {u_queue_bank_*}] payload_low payload_high
result "bands" [expr {$west_high < $middle_low}] [format "west %.1f to %.1f um, middle %.1f to %.1f um" \
    [microns $west_low] [microns $west_high] [microns $middle_low] [microns $middle_high]]
result "payload beside the predictor row" [expr {$payload_low > $predictor_high}] \
    [format "payload from %.1f um, predictor row to %.1f um" [microns $payload_low] [microns $predictor_high]]
set row_height 270
set north_gap 0
foreach key [dict keys $macros u_predictor.*] {
    set north_gap [expr {max($north_gap, [$core yMax] - [[[dict get $macros $key] getBBox] yMax])}]
}
result "north strip above the predictor row" [expr {$north_gap >= 12 * $row_height && $north_gap <= 16 * $row_height}] \
    [format "predictor row %.2f um below the core edge, 12 to 16 rows allowed" [microns $north_gap]]

# Check pin sides
set sides {
    north {clk rst_n dispatch_* commit_*}
    west  {store_*}
    east  {grant_* cancel_* verify_* forward_* replay_* train_*}
    south {ring_* scan_* test_mode tck tms tdi tdo trst_n}
}
set misplaced {}
set unlisted {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        lappend unlisted $name
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set actual [expr {[$box yMax] == [$die yMax] ? "north" :
                          [$box yMin] == [$die yMin] ? "south" :
                          [$box xMin] == [$die xMin] ? "west" :
                          [$box xMax] == [$die xMax] ? "east" : "inside"}]
        if {$actual ne $expected} {
            lappend misplaced "$name ($actual)"
        }
        incr pins
    }
}
result "pin sides" [expr {$misplaced eq {} && $unlisted eq {}}] \
    "$pins pins, misplaced [lrange $misplaced 0 9], unlisted [lrange $unlisted 0 9]"

# Check the port buffers
# Every port with logic on it, clocks aside, meets exactly one buffer, within
# 3 um of its pin, which stands 2.16 um outside the core.
set unbuffered {}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk tck} || $net eq "NULL" || [$net getITerms] eq {}} {
        continue
    }
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    set distance [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]) +
                        max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
    if {[llength $iterms] == 1 && [regexp {^BUF} [[$inst getMaster] getName]] && $distance <= 3000} {
        incr buffered
    } else {
        lappend unbuffered [$bterm getName]
    }
}
result "port buffers" [expr {$unbuffered eq {}}] \
    "$buffered ports buffered at their pins, [llength $unbuffered] not: [lrange $unbuffered 0 4]"

# Check routing layers
# Signals route on M1 to M7, and M8 and M9 carry only the power grid.
set settings [open $project_dir/flow/common.tcl]
set text [read $settings]
close $settings
set top_ok [regexp {set_routing_layers -signal M\d-M(\d)} $text -> top_signal]
set high_signal {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[regexp {M(\d)} [[$shape getTechLayer] getName] -> level] && $level > 7} {
                lappend high_signal [$net getName]
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[regexp {M(\d)} [[$box getTechLayer] getName] -> level] && $level > 7} {
                lappend high_signal [$bterm getName]
            }
        }
    }
}
result "signal layers" [expr {$top_ok && $top_signal <= 7 && $high_signal eq {}}] \
    "signal routing to M[expr {$top_ok ? $top_signal : {?}}], [llength $high_signal] nets or pins above M7"

# Check the scan chains
# The chain file is checked against the netlist: each element's scan input
# is driven by the element before it, from scan_in to scan_out.
# Find the cell pin or port that drives a net, looking through buffers
proc source_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            } else {
                return [list $inst [[$iterm getMTerm] getName]]
            }
        }
        set net $next
    }
    return {}
}

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CLK)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set channel [open $run_dir/scan_chains.txt]
set chains [dict create]
set current ""
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) flops (\d+)$} $line -> index in out count]} {
        set current $index
        dict set chains $index [dict create in $in out $out count $count elements {}]
    } elseif {[regexp {^\s+(\d+|lockup) (\S+) (\S+)$} $line -> position name clock]} {
        dict with chains $current {
            lappend elements [list $position $name $clock]
        }
    } else {
        puts "check: unreadable line in scan_chains.txt: $line"
        incr failures
    }
}
close $channel
result "chain count" [expr {[dict size $chains] == 16}] "[dict size $chains] chains"

set lengths {}
set chain_errors {}
set seen [dict create]
set store_boxes {}
dict for {name inst} $macros {
    if {[string match u_store_buffer.* $name]} {
        set box [$inst getBBox]
        lappend store_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc hits_store {x0 y0 x1 y1} {
    global store_boxes
    foreach box $store_boxes {
        lassign $box xl yl xh yh
        if {min($x0, $x1) < $xh && max($x0, $x1) > $xl && min($y0, $y1) < $yh && max($y0, $y1) > $yl} {
            return 1
        }
    }
    return 0
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set crossings 0
set lockups 0
dict for {index chain} $chains {
    set flops 0
    set expected [list port [dict get $chain in]]
    set previous_inst ""
    set previous_clock ""
    set lockup_before 0
    foreach element [dict get $chain elements] {
        lassign $element position name clock
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend chain_errors "chain $index: $name is not in the design"
            break
        }
        set master [[$inst getMaster] getName]
        if {$position eq "lockup"} {
            if {$master ne "DLLx1_ASAP7_75t_R" || [source_of [[$inst findITerm D] getNet]] ne $expected ||
                $previous_inst eq "" || [clock_port $inst] ne [clock_port $previous_inst]} {
                lappend chain_errors "chain $index: lockup $name is miswired"
            }
            set expected [list $inst Q]
            set lockup_before 1
            incr lockups
            continue
        }
        if {![string match SDFH* $master] || [source_of [[$inst findITerm SI] getNet]] ne $expected} {
            lappend chain_errors "chain $index: $name is not driven by the element before it"
            break
        }
        if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_enable}} {
            lappend chain_errors "chain $index: $name has no scan enable"
        }
        if {[clock_port $inst] ne $clock} {
            lappend chain_errors "chain $index: $name is clocked by [clock_port $inst], not $clock"
        }
        if {$previous_clock ne "" && $clock ne $previous_clock && !$lockup_before} {
            lappend chain_errors "chain $index: clock changes at $name without a lockup latch"
        }
        if {$previous_clock eq "ring_clk" && $clock eq "clk"} {
            lappend chain_errors "chain $index: ring_clk flops are not all at the tail"
        }
        if {$previous_inst ne ""} {
            lassign [center $previous_inst] x0 y0
            lassign [center $inst] x1 y1
            if {([hits_store $x0 $y0 $x1 $y0] || [hits_store $x1 $y0 $x1 $y1]) &&
                ([hits_store $x0 $y0 $x0 $y1] || [hits_store $x0 $y1 $x1 $y1])} {
                incr crossings
            }
        }
        if {[dict exists $seen $name]} {
            lappend chain_errors "$name is in two chains"
        }
        dict set seen $name 1
        set lockup_before 0
        set expected [list $inst QN]
        set previous_inst $inst
        set previous_clock $clock
        incr flops
    }
    set out_port [$block findBTerm [dict get $chain out]]
    if {$out_port eq "NULL" || [source_of [$out_port getNet]] ne $expected} {
        lappend chain_errors "chain $index does not end on [dict get $chain out]"
    }
    if {$previous_inst ne "" && [string match *first_stage* [$previous_inst getName]]} {
        lappend chain_errors "chain $index ends on a synchronizer first stage"
    }
    if {$flops != [dict get $chain count]} {
        lappend chain_errors "chain $index has $flops flops, not [dict get $chain count]"
    }
    lappend lengths $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $seen [$inst getName]]} {
            lappend chain_errors "[$inst getName] is in no chain"
        }
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result "chain lengths" [expr {$longest - $shortest <= 2}] "$shortest to $longest flops, $scan_flops scan flops"
result "chain wiring" [expr {$chain_errors eq {}}] "$lockups lockup latches [lrange $chain_errors 0 4]"
result "chains off the macro field" [expr {$crossings == 0}] "$crossings links cross a store macro"

if {$failures > 0} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all checks passed"
