# Bogor-MDS repair after the clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 4_cts_tree

# Read the constraints against the built trees
# With the trees built, the port budgets count from the mean arrival of each
# clock at its registers, so the SDC is read again in this fresh session.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_corner_slack "tree built"

# Repair slew and capacitance on the data nets
repair_design -verbose

# Repair setup at SS with scan_enable low
# No mode times scan_enable at the 1.111 ns period, because shift runs clk at
# 10 ns and the other modes hold it low. Left free, it drew clones and long
# buffer chains onto its tree that later broke the slew limit.
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
unset_case_analysis [get_ports scan_enable]
report_corner_slack "setup repaired"

# Repair hold at SS and FF together
# scan_enable and test_mode are free in these constraints, so the shift paths
# and the gated branches are repaired with the functional ones. The delay
# cells are allowed here only, since they serve hold and nothing else.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 30 -verbose
set_dont_use $dont_use_cells
report_corner_slack "hold repaired"

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
check_constraints cts
set report $run_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set report $run_dir/reports/cts_clocks_repaired.rpt
report_clock_latency -include_internal_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_corner_slack "tree repaired"
report_hold_buffers cts
report_cell_counts cts

save_stage 4_cts
