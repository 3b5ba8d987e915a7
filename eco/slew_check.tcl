# Bogor-MDS slew of an ECO round

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# Read the routed round and its parasitics
set stage $::env(ECO_SLEW_SOURCE)
load_stage_corners $stage
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/$stage.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Count the pins over the libraries' slew limit at SS and FF
# Sign-off holds every pin to the same limit, and the ECO rounds time setup
# and hold only, so an over-long new net would pass them (run 37).
set over [sta::max_slew_violation_count]
puts [format "flow: slew %s %d pins over the limit, worst slack %.1f ps" $stage $over \
    [sta::max_slew_check_slack]]
