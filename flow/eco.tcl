# Bogor-MDS timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time the routed nets
# The parasitics were extracted from this database in a session of their own,
# because extraction drops the router's patches from the database it runs on.
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/5_route.spef
}
report_corner_slack "routed, before the ECO,"

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Give every tied input a tie cell of its own
# One TIEHI drove about 800 pins (the TAP flops' unused set inputs and the
# macros' write masks), and sign-off reads a 9.5 ns slew on that net.
global_route -start_incremental
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# Delay the scan outputs that ring flops drive
# In shift clk and ring_clk run in phase from the tester, and the ring tree
# is about 160 ps shorter than the core tree, so such a scan_out changes
# before the core clock's mean arrival and misses its output hold by up to
# 30 ps. The flow SDC leaves ring_clk to clk hold false, so hold repair can't
# see it. Two delay cells stand in front of each such port, placed beside it,
# because a delay cell that drove the long wire to the pin broke the slew
# limit.
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set channel [open $run_dir/scan_chains.txt]
set last_clock {}
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        continue
    }
    if {[regexp {^\s+\d+ \S+ (\S+)$} $line -> clock]} {
        dict set last_clock $chain $clock
    }
}
close $channel
if {[dict size $last_clock] != $scan_chains} {
    error "scan_chains.txt gave the last clock of [dict size $last_clock] chains, not $scan_chains"
}
dict for {chain clock} $last_clock {
    if {$clock ne "ring_clk"} {
        continue
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver [[$net getFirstOutput] getInst]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach stage {0 1} {
        set cell [odb::dbInst_create $block $hold_master "scan_out_hold_${chain}_$stage"]
        set next [odb::dbNet_create $block "scan_out_hold_${chain}_${stage}_net"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $port disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $next
        $port connect $next
        set net $next
    }
    puts "ECO: two delay cells ahead of scan_out\[$chain\], which [$driver getName] drives"
}
global_connect

# Repair slew and capacitance
# The whole block is routed again below, so slew is repaired with a margin
repair_design -slew_margin 15 -cap_margin 10 -verbose

# Split the clock leaves whose sinks see a slow edge
# A leaf is any tree buffer that drives a register, since the subtrees of the
# clock gates name their leaves after their level.
# Sign-off holds clock pins to 60 ps of slew at TT, which is about 1.48
# times less than at SS on these routes, so a leaf is split when any of its
# sinks reads more than 65 ps at SS. A copy of the leaf buffer, driven from
# the same net, takes the half of the sinks on one side, so both halves keep
# the latency of the tree.
set moved_nets {}
set split_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
        }
    }
    if {!$drives_register || [llength [$net getITerms]] < 3} {
        continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 65.0} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set x 0
    set y 0
    foreach sink $half {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    $copy setLocation [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
    $copy setPlacementStatus PLACED
    dict set moved_nets [$net getName] $net
    incr split_leaves
    puts [format "ECO: split %s, %d of %d sinks to its copy, worst sink slew %.1f ps at SS" \
        [$inst getName] [llength $half] [llength $sinks] $worst]
}
puts "ECO: split $split_leaves clock leaves"
global_connect

# Repair what the routes left
# Setup is repaired with scan_enable low, as in the func, capture and mbist
# modes. Shift runs clk at 10 ns, and the flow SDC's 1.111 ns bound from
# scan_enable into the ring flops is a path that no mode times. Hold is
# repaired with scan_enable free again, so that shift paths are covered.
set_case_analysis 0 [get_ports scan_enable]
report_corner_slack "routed, scan_enable low,"
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_enable]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
set_dont_use $dont_use_cells

# Legalize only the new and resized cells
# Every other cell is locked, so that its routes stay as they are.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO: [llength $changed] new or resized cells"
if {[llength $changed] > 0} {
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_connect

    # Route the nets of the changed cells again, and the leaves that lost sinks
    set nets $moved_nets
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $run_dir/reports/congestion_eco.rpt

    # Route every net again on its guides
    # Routed incrementally, the router stopped with DRT-1231 on a pin of an
    # untouched cell, and a second pass in the same session left 649
    # violations that no iteration removed. Every wire is therefore destroyed,
    # the guides are kept, and the whole block is routed in detail again.
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO: destroyed the wires of $destroyed more nets"
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route \
        -output_drc $run_dir/reports/eco_route_drc.rpt \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1
    set violations 0
    set channel [open $run_dir/reports/eco_route_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
    puts "flow: ECO route left $violations violations"
} else {
    global_route -end_incremental
}
report_hold_buffers eco
report_cell_counts eco

save_stage 5_eco
