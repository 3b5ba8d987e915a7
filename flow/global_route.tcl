# Bogor-MDS global route and repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 4_cts
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route
# Congestion is allowed so that the run ends with its overflow reported.
set_global_routing_layer_adjustment M2-M7 0.25
file delete -force $run_dir/reports/congestion.rpt
global_route -congestion_report_file $run_dir/reports/congestion.rpt -allow_congestion \
    -congestion_iterations 30 -verbose

# Keep each route's congestion report
# The router writes every report of the session to the file that its first
# route named, incremental routes included. In run 23 the one gcell that the
# repairs left over capacity went into congestion.rpt, and the count of the
# file named at -end_incremental, which was never written, read 0.
proc take_congestion_report {name} {
    global run_dir
    set written $run_dir/reports/congestion.rpt
    set report $run_dir/reports/$name
    file delete -force $report
    if {![file exists $written]} {
        return 0
    }
    file rename $written $report
    return [count_overflow $report]
}
puts "flow: global route overflow in [take_congestion_report congestion_first.rpt] gcells"

# Time the routes
estimate_parasitics -global_routing
report_corner_slack "global route, before repair,"

# Repair on the routed parasitics
# Moved and new cells are routed again incrementally. Setup is repaired
# with scan_enable low, since no mode times its tree at 1.111 ns.
global_route -start_incremental
repair_design -verbose
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_enable]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 30 -verbose
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "flow: global route overflow after repair in [take_congestion_report congestion_repair.rpt] gcells"

# Repair setup again on the new routes
# The hold buffers and the legalization move wires, and the first round's
# routes read up to 36 ps worse in the wake-up loop than the round had left.
estimate_parasitics -global_routing
report_corner_slack "global route, first repair,"
global_route -start_incremental
repair_design -verbose
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_enable]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "flow: global route overflow after the second repair in [take_congestion_report congestion_final.rpt] gcells"
grt::write_segments $run_dir/5_global_route.segments

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $run_dir/reports/global_route_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $run_dir/reports/global_route_timing.rpt
report_corner_slack "global route"
report_hold_buffers global_route
report_cell_counts global_route

# Time the functional mode on the same routes
# Holding scan_enable and test_mode low as the functional constraints do
# removes the scan shift paths and the reset bypass around the synchronizers.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $run_dir/reports/global_route_func_timing.rpt
report_corner_slack "global route, functional mode,"
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]

save_stage 5_global_route
