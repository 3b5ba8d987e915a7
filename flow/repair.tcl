# Bogor-MDS setup repair at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage 3_detail_place
estimate_parasitics -placement
read_constraints
set_dont_use $dont_use_cells

puts "Before repair: worst slack [format %.1f [sta::worst_slack -max]] ps"

# Repair setup
# Clocks are still ideal, so this repairs data paths only.
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies of the placed cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $run_dir/reports/placed_$net.rpt
}

# Report
estimate_parasitics -placement
check_constraints repair
set report $run_dir/reports/repair_timing.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "flow: repair worst slack %.1f ps, total negative slack %.1f ps" $wns $tns]
report_cell_counts repair

save_stage 4_placed
