# Bogor-MDS ECO timing repair of new and touched cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set source $::env(ECO_REPAIR_SOURCE)
set target $::env(ECO_REPAIR_TARGET)
load_stage_corners $source
set block [ord::get_db_block]

# Collect the new cells, the touched nets and the cells on them
set new_cells [read_names $run_dir/$::env(ECO_CELLS)]
set touched_nets [read_names $run_dir/$::env(ECO_NETS)]
set open_cells $new_cells
dict for {name value} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && ![string match DLL* [[$inst getMaster] getName]]} {
                dict set open_cells [$inst getName] 1
            }
        }
    }
}
puts "ECO: [dict size $new_cells] new cells, [dict size $open_cells] new and touched cells open to sizing"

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

# Keep every other cell and every net that a new cell does not drive
# Only new and touched cells may change size, and a buffer or hold cell may
# go only on a net that a new cell drives, so every start path keeps its
# cells.
set kept [kept_objects]
set before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [[$inst getMaster] getName]
    if {![dict exists $open_cells $name]} {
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
unset_case_analysis [get_ports scan_enable]

# Let hold cells go on the scan links that the patch touched
# A register taken out of its chain leaves its neighbours joined directly,
# which can miss hold (run 37: s4_payload[12] to s4_payload[30] of forward
# lane 0, -14.7 ps at FF). A hold cell there delays only the scan input.
set links 0
dict for {name value} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            unset_dont_touch [get_nets $name]
            incr links
            break
        }
    }
}
puts "ECO: $links touched scan links may take hold cells"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 25 -verbose
set_dont_use $dont_use_cells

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
