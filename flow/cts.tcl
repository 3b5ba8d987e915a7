# Bogor-MDS clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 4_placed
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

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
# LVT buffers keep the insertion delay short without adding SLVT cells.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets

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
    set copy [odb::dbInst_create $block [$best getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $iterm connect $copy_net
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    incr macro_buffers
    puts [format "Buffered %s/%s by %s, a copy of %s %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "Added $macro_buffers macro clock buffers"

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Report the trees with ideal port budgets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $run_dir/reports/cts_clocks.rpt
report_clock_latency -include_internal_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_corner_slack "tree built, before repair,"

save_stage 4_cts_tree
