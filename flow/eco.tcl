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

# Repair what the routes left
# Setup is repaired with scan_enable low, as in the func, capture and mbist
# modes. Shift runs clk at 10 ns, and the flow SDC's 1.111 ns bound from
# scan_enable into the ring flops is a path that no mode times. Hold is
# repaired with scan_enable free again, so that shift paths are covered.
global_route -start_incremental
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

    # Route the nets of the changed cells again
    set nets {}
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
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route \
        -output_drc $run_dir/reports/eco_route_drc.rpt \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1
} else {
    global_route -end_incremental
}
report_hold_buffers eco
report_cell_counts eco

save_stage 5_eco
