# Liberty arcs against the flat timing

source [file join [file dirname [info script]] arc_figures.tcl]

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
set clocks {}
set ports {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name edge value
    if {$kind eq "clock" && [llength $line] == 4} {
        dict set clocks $name [lrange $line 2 3]
    } elseif {$kind eq "none" && [llength $line] == 2} {
        dict set ports $name {}
    } elseif {$kind in {clock_to_output setup hold} && [llength $line] == 4
              && [llength $edge] == 2 && [string is double -strict $value]} {
        dict set flat [list $kind $name $edge] $value
        dict set ports $name {}
    } else {
        error "cannot read '$line' in $flat_arcs"
    }
}
close $channel
foreach kind {clock_to_output setup hold} {
    if {[dict size [dict filter $flat key [list $kind *]]] == 0} {
        error "$flat_arcs has no $kind arc"
    }
}
puts "check: $corner view $liberty against $flat_arcs"
puts "check: [dict size $flat] flat arcs on [dict size $ports] data ports"

# Instantiate the view with every port
# Bit ports are gathered into buses, declared high bit first as the view
# declares them.
read_liberty $liberty
set buses {}
foreach port [concat [dict keys $clocks] [dict keys $ports]] {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $port {}
    }
}
set channel [open $work_dir/arc_check_$corner.v w]
puts $channel "module arc_check ([join [dict keys $buses] {, }]);"
set connections {}
set outputs {}
set library_cell [get_lib_cells */bogor_mds]
dict for {base indices} $buses {
    set library_port [get_lib_pins -of_objects $library_cell -filter "name == $base"]
    if {$library_port eq ""} {
        error "the view has no port $base"
    }
    set direction [get_property $library_port direction]
    if {$indices eq ""} {
        puts $channel "  $direction $base;"
    } else {
        set indices [lsort -integer $indices]
        puts $channel "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    }
    lappend connections ".$base\($base\)"
}
puts $channel "  bogor_mds u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work_dir/arc_check_$corner.v
link_design arc_check

# Require every bit to reach the view's pin of the same name
foreach port [dict keys $ports] {
    set net [get_full_name [get_nets -of_objects [get_pins u_block/$port]]]
    if {$net ne $port} {
        error "port $port reaches the view's pin on net $net"
    }
}
set outputs [lmap port [dict keys $ports] {
    expr {[get_property [get_ports $port] direction] eq "output" ? $port : [continue]}
}]
set inputs [lmap port [dict keys $ports] {
    expr {[get_property [get_ports $port] direction] eq "input" ? $port : [continue]}
}]

# Time the view as the flat figures were taken
# The flat session had no uncertainty and the integration load, and its
# clocks arrive at the ports without source latency.
dict for {clock shape} $clocks {
    lassign $shape period waveform
    create_clock -name $clock -period $period -waveform $waveform [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 5 [get_ports $outputs]
launch_inputs $inputs

# Measure the view's arcs as the flat ones were measured
# A port of the view has one pin, so its checks against both edges of a
# clock end there together and more than one path to it is kept.
set view {}
foreach port $outputs {
    dict for {key value} [output_arcs $port] {
        dict set view [list [lindex $key 0] $port [lindex $key 1]] $value
    }
}
foreach port $inputs {
    dict for {key value} [input_arcs $port 8] {
        dict set view [list [lindex $key 0] $port [lindex $key 1]] $value
    }
}

# Compare each arc, and require the same arcs on both sides
set failures 0
foreach kind {clock_to_output setup hold} {
    set keys [lsort [dict keys [dict filter $flat key [list $kind *]]]]
    set worst 0.0
    set worst_port ""
    foreach key $keys {
        lassign $key - port edge
        set flat_value [dict get $flat $key]
        if {![dict exists $view $key]} {
            puts [format "check: %s %s from %s: no arc in the view, %.1f ps flat" $kind $port $edge $flat_value]
            incr failures
            continue
        }
        set view_value [dict get $view $key]
        set difference [expr {$view_value - $flat_value}]
        set allowed [expr {max($tolerance_ps, abs($flat_value) * $tolerance_pct / 100.0)}]
        set line [format "%-15s %-30s %-9s %9.1f %9.1f %7.1f ps" $kind $port $edge $flat_value $view_value $difference]
        if {abs($difference) > $allowed} {
            puts [format "check: %s  over %.1f ps" $line $allowed]
            incr failures
        } else {
            puts "arc: $line"
        }
        if {abs($difference) >= abs($worst)} {
            set worst $difference
            set worst_port "$port, $edge"
        }
    }
    puts [format "check: %d %s arcs, largest difference %.1f ps (%s)" [llength $keys] $kind $worst $worst_port]
}
foreach key [lsort [dict keys $view]] {
    if {![dict exists $flat $key]} {
        lassign $key kind port edge
        puts [format "check: %s %s from %s: in the view only, %.1f ps" $kind $port $edge [dict get $view $key]]
        incr failures
    }
}
if {$failures > 0} {
    error "$failures arcs of the $corner view are missing, extra, or off the flat timing by more than ${tolerance_pct}% or $tolerance_ps ps"
}
puts "check: PASS, all [dict size $flat] arcs of the $corner view within ${tolerance_pct}% or $tolerance_ps ps of the flat timing"
