# Flat arcs for the Liberty check

source [file join [file dirname [info script]] handoff_common.tcl]

set corner $::env(HANDOFF_CORNER)
set model_sdc $handoff_dir/work/func_model_$corner.sdc
set arcs $handoff_dir/work/flat_arcs_$corner.txt
file delete $arcs
if {![file exists $model_sdc]} {
    error "no model constraints at $model_sdc, which the $corner view is written from"
}

# Load the corner as the view was written
# This runs in a session of its own, because write_timing_model leaves the
# output loads changed behind it.
load_model_timing $corner $model_sdc

# Take off what the view does not hold
# The view has neither the derates nor the uncertainty. With a zero input
# delay, a setup arc is the period less the worst slack from the port.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]

# Measure one port of each interface that clk times
set outputs {grant_0_valid grant_1_valid forward_0_valid forward_1_valid replay_0_valid dispatch_ready train_ready}
set inputs {cancel_0 cancel_1 verify_0_valid verify_1_valid store_0_valid dispatch_load_0_valid commit_flush train_valid}
set channel [open $arcs w]
foreach port $outputs {
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    if {$path_end eq ""} {
        error "no path to $port"
    }
    puts $channel [list clock_to_output $port [sta::time_sta_ui [$path_end data_arrival_time]]]
}
foreach port $inputs {
    set_input_delay 0 -clock clk [get_ports $port]
    set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path_end eq ""} {
        error "no path from $port"
    }
    puts $channel [list setup $port [expr {$period - [sta::time_sta_ui [$path_end slack]]}]]
}
close $channel
puts "handoff: flat arcs of [llength $outputs] outputs and [llength $inputs] inputs at $corner in $arcs"
