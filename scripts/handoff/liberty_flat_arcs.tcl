# Flat arcs for the Liberty check

source [file join [file dirname [info script]] handoff_common.tcl]
source [file join [file dirname [info script]] arc_figures.tcl]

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
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# List the clocks and the data ports
set channel [open $arcs.[pid] w]
set clock_ports {}
foreach clock [all_clocks] {
    set waveform [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}]
    puts $channel [list clock [get_name $clock] [format %.3f [sta::time_sta_ui [$clock period]]] $waveform]
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set inputs [lsort [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}
}]]
puts "handoff: measuring [llength $outputs] outputs and [llength $inputs] data inputs at $corner"

# Write each port's arcs, or "none" for a port without any
proc write_arcs {channel port arcs} {
    if {[dict size $arcs] == 0} {
        puts $channel [list none $port]
    }
    dict for {key value} $arcs {
        puts $channel [list [lindex $key 0] $port [lindex $key 1] $value]
    }
    return [dict size $arcs]
}

# Launch the data inputs as the view's check does
# Their own budgets are taken off first, so an arrival at an output can come
# from a register or, through logic, from the arc_launch clock, as in the view.
launch_inputs $inputs

# Measure clock-to-output at every output
set start [clock seconds]
set count 0
foreach port $outputs {
    incr count [write_arcs $channel $port [output_arcs $port]]
}
puts "handoff: $count clock-to-output arcs in [expr {[clock seconds] - $start}] s"

# Measure setup and hold at every data input
set start [clock seconds]
set count 0
foreach port $inputs {
    incr count [write_arcs $channel $port [input_arcs $port 1]]
}
puts "handoff: $count setup and hold arcs in [expr {[clock seconds] - $start}] s"
close $channel
file rename -force $arcs.[pid] $arcs
puts "handoff: flat arcs of [llength $outputs] outputs and [llength $inputs] inputs at $corner in $arcs"
