# Port arc figures

# Both the flat session and the view's check measure with these procs, so a
# difference between them comes from the view and not from the measurement.
# Each figure is keyed by its kind and the clock edge, such as {setup {clk rise}}.

# Give a clock edge's time in ps
proc edge_time {clock edge} {
    set waveform [[get_clocks $clock] waveform]
    return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

# Measure clock-to-output for every clock edge that reaches an output
# report_arrival gives the arrivals of each launching edge, which
# write_timing_model also reads. The later of the rising and falling output
# counts, less the edge's own time.
proc output_arcs {port} {
    sta::redirect_string_begin
    report_arrival -digits 3 [get_ports $port]
    set report [sta::redirect_string_end]
    set arcs {}
    foreach line [split [string trim $report] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
                  -> clock edge - rise_max - fall_max]} {
            error "cannot read '$line' in the arrivals of $port"
        }
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        set latest ""
        foreach value [list $rise_max $fall_max] {
            if {[string is double -strict $value] && ($latest eq "" || $value > $latest)} {
                set latest $value
            }
        }
        if {$latest eq ""} {
            error "no arrival at $port from $clock $edge in '$line'"
        }
        dict set arcs [list clock_to_output [list $clock $edge]] [expr {$latest - [edge_time $clock $edge]}]
    }
    return $arcs
}

# Measure setup and hold for every clock edge that an input reaches
# The input arrives on a clock that no exception names, as the model's inputs
# arrive on none. Every endpoint is visited, and each clock edge keeps its
# largest margin, taken as write_timing_model takes it: the data delay from
# the port, less the clock's latency, plus the check for setup, and the
# reverse for hold. The path's own arrivals leave out the cycle that the
# timer picks for the launch.
proc input_arcs {port endpoint_paths} {
    set arcs {}
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count $endpoint_paths] {
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || [$path_end is_output_delay] || [$path_end is_unconstrained]} {
            continue
        }
        set clock [get_name [$edge clock]]
        set transition [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        set start [lindex [get_property $path_end points] 0]
        set arrival [expr {[sta::time_sta_ui [[$path_end path] arrival]]
                           - [sta::time_sta_ui [$start arrival]]}]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set check [sta::time_sta_ui [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
            set key [list setup [list $clock $transition]]
            set margin [expr {$arrival - $latency + $check}]
        } else {
            set key [list hold [list $clock $transition]]
            set margin [expr {$latency - $arrival + $check}]
        }
        if {![dict exists $arcs $key] || $margin > [dict get $arcs $key]} {
            dict set arcs $key $margin
        }
    }
    return $arcs
}

# Launch every data input at 0 on a clock of its own
# No exception names this clock, so each check is reached as from an input
# without a clock. The timer finds no common period with the other clocks
# and says so once for each, which is left out.
proc launch_inputs {ports} {
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1010
    } else {
        suppress_msg 1010
    }
    create_clock -name arc_launch -period 1000
    foreach clock [all_clocks] {
        foreach edge {"" -clock_fall} {
            unset_input_delay -clock $clock {*}$edge [get_ports $ports]
        }
    }
    unset_input_delay [get_ports $ports]
    set_input_delay 0 -clock arc_launch [get_ports $ports]
}
