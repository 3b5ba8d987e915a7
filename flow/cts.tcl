# Bogor-MDS clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 4_placed
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Split sinks into groups of at most a span and a count
# Groups are halved along their longer side.
proc split_sinks {sinks span count} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span && [llength $sinks] <= $count} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
        [split_sinks [lrange $sorted $half end] $span $count]]
}

# Copy a clock cell to drive some of its sinks, placed among them
# The copy is driven from the same nets as the original on its input pins,
# and the sinks move from the original's output net to the copy's own.
proc copy_clock_cell {original copy_name net_name input_pins output_pin sinks x y} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$original getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block $net_name]
    $copy_net setSigType CLOCK
    foreach pin $input_pins {
        [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$copy findITerm $output_pin] connect $copy_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

# Copy each clock gate for every cluster of its registers
# A forward lane's gates clock registers from the queue bank to the east
# edge, up to 113 um apart, and their subtrees drove leaves 70 um long, which
# broke the clock slew limit. Each cluster within 24 um gets a gate of its
# own on the same enable, placed among its registers, so every gated subtree
# stays local.
set gate_span [expr {24 * [$block getDbUnitsPerMicron]}]
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$sinks eq {}} {
        continue
    }
    set groups [split_sinks $sinks $gate_span 64]
    foreach group $groups index [lsearch -all $groups *] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        if {$index == 0} {
            $gate setLocation $x $y
            continue
        }
        copy_clock_cell $gate "[$gate getName]_copy_$index" "[$gated_net getName]_copy_$index" \
            {CLK ENA SE} GCLK [lmap sink $group {lindex $sink 0}] $x $y
        incr gate_copies
    }
    puts [format "Clock gate %s: %d registers in %d clusters" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "Added $gate_copies clock gate copies"
global_connect

# Detach the macro clock pins
# The tree builder puts macros on a tree of their own, whose arrival then
# differs from the registers' by more than the macros' hold margin. The pins
# are hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "[$inst getName]/$pin is not on the core clock"
        }
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "Detached [llength $macro_clock_pins] macro clock pins from clk"

# Build the trees
# Clock wires are estimated on M5, which carries the upper levels of the tree.
# LVT buffers keep the insertion delay short without adding SLVT cells. The
# builder counts clock gates as macro sinks, so their clusters are held to
# the same 30 um as the registers' leaves. The gates are hung on the register
# tree below, so the builder's delay buffers and dummy loads, which balance
# the gates' tree against the registers', are left out.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 30 \
    -balance_levels \
    -no_insertion_delay \
    -dont_use_dummy_load \
    -repair_clock_nets

# Remove the clock buffers that only drive another buffer
# The builder joins the register tree to the clock through a buffer that
# drives the register tree's root alone (clkbuf_regs_0_clk beside
# clkbuf_0_clk_regs). Such a buffer adds insertion delay and balances
# nothing, so its load takes its input net.
set trimmed {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        if {$input_net eq "NULL" || [$output_net getSigType] ne "CLOCK" || [$output_net getBTerms] ne {}} {
            continue
        }
        set loads [lmap iterm [$output_net getITerms] {
            expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        set load [lindex $loads 0]
        $load disconnect
        $load connect $input_net
        lappend trimmed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        set found 1
        break
    }
}
puts "Removed [llength $trimmed] clock buffers that drove one buffer alone: [join $trimmed {, }]"

# Find the leaf buffers of the core clock tree
# A leaf buffer drives a register's clock pin and traces back through buffers
# to the clk port. The builder also hangs a few registers on upper-level
# buffers, which are not leaves and would clock a macro early.
proc root_port {net} {
    global root_of
    set name [$net getName]
    if {[info exists root_of($name)]} {
        return $root_of($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set root [root_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set root_of($name) $root
    return $root
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    if {[string match clkbuf_leaf_* [$buffer getName]] && [root_port [$clock_pin getNet]] eq "clk"} {
        dict set leaf_buffers [$buffer getName] $buffer
    }
}
puts "Found [dict size $leaf_buffers] leaf buffers on the clk tree"
if {[dict size $leaf_buffers] == 0} {
    error "no leaf buffers found on the clk tree"
}

# Give each macro clock pin a leaf buffer of its own
# A macro clock pin hung directly on a register leaf added about 80 fF to
# it, and sign-off read up to 136 ps of clock slew there at TT. A copy of the
# nearest leaf buffer, driven from that buffer's input net, stands beside the
# pin and drives it alone, so the macro keeps the registers' tree depth.
set macro_buffers 0
foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name buffer} $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set name "clkbuf_macro_$macro_buffers"
    copy_clock_cell $best $name "${name}_net" A Y [list $iterm] $pin_x $pin_y
    incr macro_buffers
    puts [format "Buffered %s/%s by %s, a copy of %s %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "Added $macro_buffers macro clock buffers"

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Find the latest arrival of a rising clock at a pin, in ps
proc clock_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$arrival eq "" || $time > $arrival} {
            set arrival $time
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "no clock arrival at $pin_name"
    }
    return [expr {1e12 * $arrival}]
}

# Average the arrival at the register pins under a clock net, through buffers
# and, if asked, through clock gates
proc mean_sink_arrival {net {through_gates 0}} {
    set total 0.0
    set count 0
    set nets [list $net]
    while {$nets ne {}} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$through_gates && [string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                set total [expr {$total + [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]}]
                incr count
            }
        }
    }
    return [list [expr {$count ? $total / $count : 0.0}] $count]
}

# Hang each clock gate where its registers meet the others
# The builder treats the clock gates as macro sinks and does not balance
# their registers against the ungated ones, which left the gated registers
# about 165 ps early. Each gate is given the register tree buffer whose
# arrival makes its registers' mean arrival equal to that of the ungated
# registers, taking wire length into account at 0.5 ps a micron. The gates
# of one such buffer are driven by one copy of it, placed among them and
# driven from the same net. The gates' wires hung on the buffer itself
# delayed every register below it by about 40 ps, and one copy for each
# cluster of gates within 24 um loaded the root's net with 18 copies and
# delayed every register by about 48 ps (trials on run 24's placement). The
# root buffer is no tap, since a copy of it hangs on the port's own net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_total 0.0
set register_count 0
dict for {name buffer} $leaf_buffers {
    lassign [mean_sink_arrival [[$buffer findITerm Y] getNet]] mean count
    set register_total [expr {$register_total + $mean * $count}]
    incr register_count $count
}
set register_mean [expr {$register_total / $register_count}]
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_macro_* [$inst getName]]
        && [root_port [[$inst findITerm Y] getNet]] eq "clk" && [[[$inst findITerm A] getNet] getBTerms] eq {}} {
        lappend taps [list $inst [clock_arrival "[$inst getName]/Y"]]
    }
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [root_port [[$inst findITerm CLK] getNet]] eq "clk"} {
        lappend gates $inst
    }
}
set moved_gates 0
set worst_offset 0.0
set tap_gates {}
foreach gate $gates {
    lassign [mean_sink_arrival [[$gate findITerm GCLK] getNet]] gated_mean count
    set wanted [expr {[clock_arrival "[$gate getName]/CLK"] + $register_mean - $gated_mean}]
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    foreach tap $taps {
        lassign $tap buffer arrival
        lassign [$buffer getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        set cost [expr {abs($arrival + 0.5 * $distance - $wanted)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $buffer]
        }
    }
    lassign $best cost buffer
    dict lappend tap_gates $buffer $gate
    set worst_offset [expr {max($worst_offset, $cost)}]
    incr moved_gates
}
set tap_copies 0
dict for {buffer tapped} $tap_gates {
    set x [expr {[tcl::mathop::+ {*}[lmap gate $tapped {lindex [$gate getLocation] 0}]] / [llength $tapped]}]
    set y [expr {[tcl::mathop::+ {*}[lmap gate $tapped {lindex [$gate getLocation] 1}]] / [llength $tapped]}]
    copy_clock_cell $buffer "clkbuf_gates_$tap_copies" "clknet_gates_$tap_copies" A Y \
        [lmap gate $tapped {$gate findITerm CLK}] $x $y
    incr tap_copies
}
puts [format "Hung %d clock gates on %d copies of register tree buffers, registers at a mean of %.1f ps, worst expected offset %.1f ps" \
    $moved_gates $tap_copies $register_mean $worst_offset]

# Remove the clock buffers that drive nothing
set removed 1
set removed_buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTerms] eq {}} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set removed 1
            incr removed_buffers
        }
    }
}
puts "Removed $removed_buffers clock buffers left without loads"

# Split the leaves of unclustered trees that spread too far
# The builder clustered none of the tck tree's 157 registers, and its leaf
# nets ran up to 104 um to their registers; sign-off run s5 read 61.8 ps of
# clock slew at TT on one of them. In a tree with no clkbuf_leaf_ buffer,
# each leaf net whose sinks spread over more than 30 um is split into groups
# within 24 um. The leaf buffer moves among its first group, and each further
# group gets a copy of it, driven from the same net and placed among its
# sinks, so the tree keeps its depth. The clustered trees are left as built:
# run 20 split their clock gates' leaves too, which took away the wire that
# lines the gated registers up, and sign-off read port register skew of
# 80.2 ps at SS against 55.6 ps.
set clustered {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        dict set clustered [root_port [[$inst findITerm Y] getNet]] 1
    }
}
set leaf_span [expr {30 * [$block getDbUnitsPerMicron]}]
set split_leaves 0
set leaf_copies 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getBTerms] ne {}} {
        continue
    }
    set root [root_port $net]
    if {$root eq "" || [dict exists $clustered $root]} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]] || [[$sink getMaster] isBlock]} {
            set leaf 0
            break
        }
        set box [$sink getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$leaf || [llength $sinks] < 2} {
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$spread <= $leaf_span} {
        continue
    }
    set groups [split_sinks $sinks $gate_span 64]
    foreach group $groups index [lsearch -all $groups *] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        if {$index == 0} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            continue
        }
        copy_clock_cell $inst "[$inst getName]_split_$index" "[$net getName]_split_$index" \
            A Y [lmap sink $group {lindex $sink 0}] $x $y
        incr leaf_copies
    }
    incr split_leaves
    puts [format "Split leaf %s: %d sinks over %.1f um in %d groups" [$net getName] [llength $sinks] \
        [ord::dbu_to_microns $spread] [llength $groups]]
}
puts "Split $split_leaves clock leaves, adding $leaf_copies leaf buffers"

# Place the buffers of an unclustered tree among their loads
# The builder gave the tck tree no leaf buffers (its log reads "Leaf buffers
# 0" and an average sink wire of 120 um): the buffers of its last two levels
# stand in groups of four within 2 um of each other, and each leaf net runs
# the whole way to its registers. Splitting such a leaf alone moves that
# wire onto its parent: on run 19's placement the parent then read 91 ps at
# the new buffers' inputs, and 53.7 ps at the TAP state registers, whose
# leaf buffer stood 57 um from them (placement parasitics at TT). For a
# clock with no clkbuf_leaf_ buffer, each buffer below the one at the port
# moves to the centroid of its loads, the leaves first, so the wire is shared
# out along the tree's levels (34.5 ps at worst on the same trial). The
# clustered trees keep the builder's placement.
proc buffer_depth {inst} {
    set depth 0
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $depth
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return $depth
        }
        set inst [$driver getInst]
        incr depth
    }
}
set tree_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
        continue
    }
    dict lappend tree_buffers [root_port [[$inst findITerm Y] getNet]] $inst
}
set moved_buffers 0
dict for {root buffers} $tree_buffers {
    if {$root eq "" || [dict exists $clustered $root]} {
        continue
    }
    set ranked [lmap inst $buffers {list $inst [buffer_depth $inst]}]
    foreach entry [lsort -integer -decreasing -index 1 $ranked] {
        set inst [lindex $entry 0]
        if {[[[$inst findITerm A] getNet] getBTerms] ne {}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {$xs eq {}} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
        $inst setPlacementStatus PLACED
        incr moved_buffers
    }
    puts "Placed the $root tree's buffers among their loads"
}
puts "Moved $moved_buffers buffers of unclustered trees"

# Delay the ring_clk tree to the clk tree's mean arrival
# In shift the tester runs both clocks in phase, and the chains and the
# configuration copy cross between them. The ring tree reaches its 244
# registers in about a third of the clk tree's insertion delay, and those
# crossings then miss hold. A chain of buffers between the ring_clk port and
# its tree makes up the difference. ring_clk is asynchronous to clk in every
# other mode, and its ports have 5 ns budgets, so the delay costs nothing
# there.
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max
set clk_net [[$block findBTerm clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set clk_mean [lindex [mean_sink_arrival $clk_net 1] 0]
set ring_start [lindex [mean_sink_arrival $ring_net 1] 0]
set ring_mean $ring_start
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ring_pin [lindex [[$block findBTerm ring_clk] getBPins] 0]
set ring_box [$ring_pin getBBox]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]
set ring_y [[$block getCoreArea] yMin]
set ring_delays 0

# Insert buffers between the port and its loads
proc insert_ring_delays {count} {
    global block delay_master ring_delays ring_x ring_y
    for {set index 0} {$index < $count} {incr index} {
        set port_net [[$block findBTerm ring_clk] getNet]
        set buffer [odb::dbInst_create $block $delay_master "clkbuf_ring_delay_$ring_delays"]
        set delayed_net [odb::dbNet_create $block "clknet_ring_delay_$ring_delays"]
        $delayed_net setSigType CLOCK
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $delayed_net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $delayed_net
        $buffer setLocation $ring_x $ring_y
        $buffer setPlacementStatus PLACED
        incr ring_delays
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
# Grow the chain in steps of up to four buffers
# Each step measures the delay of its own buffers and takes about two thirds
# of what is left, so the chain stops within half a buffer of the clk mean.
# The first buffer adds less delay than the others.
set stage_delay 0.0
while {$ring_mean + $stage_delay / 2 < $clk_mean} {
    if {$ring_delays >= 24} {
        error [format "24 buffers brought ring_clk to %.1f ps, short of clk at %.1f ps" $ring_mean $clk_mean]
    }
    set count [expr {$stage_delay > 0 ? max(1, min(4, int(0.67 * ($clk_mean - $ring_mean) / $stage_delay))) : 1}]
    insert_ring_delays $count
    set previous $ring_mean
    set ring_mean [lindex [mean_sink_arrival $ring_net 1] 0]
    set stage_delay [expr {($ring_mean - $previous) / $count}]
    puts [format "Ring delay: %d buffers added, %.1f ps each, ring_clk at %.1f ps" $count $stage_delay $ring_mean]
}
puts [format "Delayed ring_clk by %d buffers from a mean of %.1f ps to %.1f ps, clk at %.1f ps" \
    $ring_delays $ring_start $ring_mean $clk_mean]

global_connect
detailed_placement
check_placement -verbose

# Report the trees with ideal port budgets
estimate_parasitics -placement
set report $run_dir/reports/cts_clocks.rpt
report_clock_latency -include_internal_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_corner_slack "tree built, before repair,"

save_stage 4_cts_tree
