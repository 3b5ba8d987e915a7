# Bogor-MDS ECO timing repair of new cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set source $::env(ECO_REPAIR_SOURCE)
set target $::env(ECO_REPAIR_TARGET)
load_stage_corners $source
set block [ord::get_db_block]

# Collect the new cells and the touched nets
set new_cells [read_names $run_dir/$::env(ECO_CELLS)]
set touched_nets [read_names $run_dir/$::env(ECO_NETS)]
puts "ECO: [dict size $new_cells] new cells open to sizing"

# Time the routed patch on its extracted parasitics
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/$source.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_corner_slack "ECO round $target, routed,"

# Keep every start cell and every net that a new cell does not drive
# Only new cells may change size, and a buffer or hold cell may go only on a
# net that a new cell drives, so every start path keeps its cells. A start
# cell sized up would have to move, so the repair gave its width back and
# lost the gain (run 40: +25.2 ps with scan_enable low before, -23.3 ps in
# func after).
set kept [kept_objects]
set before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    if {![dict exists $new_cells $name]} {
        set_dont_touch [get_cells $name]
    }
}
puts "ECO: [keep_start_nets $new_cells] nets driven by new cells may take buffers"

# Open an incremental global route around the repair
# Without it the router's database callback meets the first cell swap with
# no routing grid and crashes (run 37).
set congestion_report $run_dir/reports/congestion_$target.rpt
file delete -force $congestion_report
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental -congestion_report_file $congestion_report

# Repair slew on the new nets, size and buffer for setup with scan_enable
# low, then add hold cells
repair_design -slew_margin 20 -verbose
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 25 -max_passes 10 -verbose \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Swap thresholds of start cells on the paths still short
# A threshold swap keeps the cell's width and place. Clock cells keep theirs,
# so that the clock trees keep their latency.
set swappable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isDoNotTouch] || [dict exists $kept cell:$name] || [dict exists $new_cells $name]} {
        continue
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} {
        lappend swappable $name
    }
}
foreach name $swappable {
    unset_dont_touch [get_cells $name]
}
repair_timing -setup -setup_margin 25 -max_passes 10 -verbose -sequence vt_swap
foreach name $swappable {
    set_dont_touch [get_cells $name]
}
unset_case_analysis [get_ports scan_enable]

# Let hold cells go on the scan links that the patch touched
# A register taken out of its chain leaves its neighbours joined directly,
# which can miss hold (run 37: s4_payload[12] to s4_payload[30] of forward
# lane 0, -14.7 ps at FF). A hold cell there delays only the scan input. The
# cells on the link are opened too, since a buffer goes only before loads
# that may change (RSZ-3009 in run 41), and scan flops can't be resized.
set links 0
set link_cells {}
dict for {name value} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            unset_dont_touch [get_nets $name]
            foreach link_iterm [$net getITerms] {
                set inst [$link_iterm getInst]
                if {[$inst isDoNotTouch] && ![dict exists $kept cell:[$inst getName]]} {
                    $inst setDoNotTouch 0
                    dict set link_cells [$inst getName] 1
                }
            }
            incr links
            break
        }
    }
}
puts "ECO: $links touched scan links and [dict size $link_cells] of their cells may take hold cells"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 25 -verbose
set_dont_use $dont_use_cells
dict for {name value} $link_cells {
    [$block findInst $name] setDoNotTouch 1
}

# Give each start cell its own width back
# A start cell sized to another width moves at legalization, which the
# frozen placement forbids (run 37: _44540_ moved one site), so it takes its
# own master again. A threshold swap keeps the width and stays.
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_cells $name]} {
        continue
    }
    set old_master [[ord::get_db] findMaster [dict get $before $name]]
    if {[[$inst getMaster] getWidth] != [$old_master getWidth]} {
        $inst swapMaster $old_master
        incr reverted
    }
}
puts "ECO: $reverted start cells took their own width again"
report_corner_slack "ECO round $target, repaired,"
release_kept $kept

# Legalize the changed cells with every other cell locked
set changed {}
set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } else {
        dict set status $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
puts "ECO: [llength $changed] cells changed"
detailed_placement
dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose
global_connect
global_route -end_incremental

# List the nets of the changed cells and the new cells for the route
set nets {}
foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
        dict set new_cells [$inst getName] 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] 1
        }
    }
}
set channel [open $run_dir/repaired_nets_[string range $target end end].txt w]
puts $channel [join [dict keys $nets] \n]
close $channel
set channel [open $run_dir/${target}_cells.txt w]
puts $channel [join [dict keys $new_cells] \n]
close $channel
save_stage $target
