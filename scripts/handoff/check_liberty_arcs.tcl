# Liberty arcs against the flat timing

set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set flat_arcs $::env(FLAT_ARCS)
set work_dir $::env(HANDOFF_DIR)/work
file mkdir $work_dir

# Allow 3% or 2 ps, whichever is larger
# The view lumps each output net into a load on its driver and so misses the
# resistive delay of the wire to the pin. On the long output nets of run 17
# that made the view up to 2.3% fast (dispatch_ready at FF, 6.7 ps).
set tolerance_pct 3.0
set tolerance_ps 2.0

# Read the flat figures of the database
foreach path [list $liberty $flat_arcs] {
    if {![file exists $path] || [file size $path] == 0} {
        error "no file at $path"
    }
}
set channel [open $flat_arcs r]
set flat {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind port value
    if {$kind ni {clock_to_output setup} || ![string is double -strict $value]} {
        error "cannot read '$line' in $flat_arcs"
    }
    dict set flat $kind $port $value
}
close $channel
foreach kind {clock_to_output setup} {
    if {![dict exists $flat $kind]} {
        error "$flat_arcs has no $kind arc"
    }
}
set outputs [dict keys [dict get $flat clock_to_output]]
set inputs [dict keys [dict get $flat setup]]
puts "check: $corner view $liberty against $flat_arcs"

# Instantiate the view with the checked ports
read_liberty $liberty
set ports [concat $inputs $outputs]
set channel [open $work_dir/arc_check_$corner.v w]
puts $channel "module arc_check (clk, [join $ports {, }]);"
puts $channel "  input clk;"
set connections [list ".clk(clk)"]
foreach port $inputs {
    puts $channel "  input $port;"
    lappend connections ".$port\($port\)"
}
foreach port $outputs {
    puts $channel "  output $port;"
    lappend connections ".$port\($port\)"
}
puts $channel "  bogor_mds u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work_dir/arc_check_$corner.v
link_design arc_check

# Time the view as the flat figures were taken
# The flat session had no uncertainty, zero input delays and the integration
# load, and its clock arrives at the port without source latency.
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 5 [get_ports $outputs]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]
set period 1111.0

proc view_figure {kind port} {
    global period
    if {$kind eq "clock_to_output"} {
        set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    } else {
        set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    }
    if {$path_end eq ""} {
        error "the view has no $kind arc at $port"
    }
    if {$kind eq "clock_to_output"} {
        return [sta::time_sta_ui [$path_end data_arrival_time]]
    }
    return [expr {$period - [sta::time_sta_ui [$path_end slack]]}]
}

# Compare each arc
set failures 0
set count 0
puts [format "check: %-16s %-24s %9s %9s %8s" arc port flat view "diff"]
foreach kind {clock_to_output setup} {
    dict for {port flat_value} [dict get $flat $kind] {
        set view_value [view_figure $kind $port]
        set difference [expr {$view_value - $flat_value}]
        set allowed [expr {max($tolerance_ps, abs($flat_value) * $tolerance_pct / 100.0)}]
        set verdict ""
        if {abs($difference) > $allowed} {
            set verdict [format "  over %.1f ps" $allowed]
            incr failures
        }
        puts [format "check: %-16s %-24s %9.1f %9.1f %8.1f ps%s" $kind $port $flat_value $view_value $difference $verdict]
        incr count
    }
}
if {$failures > 0} {
    error "$failures of $count arcs of the $corner view differ from the flat timing by more than ${tolerance_pct}% or $tolerance_ps ps"
}
puts "check: PASS, $count arcs of the $corner view within ${tolerance_pct}% or $tolerance_ps ps of the flat timing"
