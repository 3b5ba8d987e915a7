# Liberty corner order check

set corners {SS TT FF}
set work_dir $::env(HANDOFF_DIR)/work
file mkdir $work_dir

proc liberty_libraries {} {
    set found {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

# Read each view into a corner of its own
# OpenSTA maps a cell to one library per corner by name, so three views of
# bogor_mds read into one corner would all be timed with the same tables.
# Each library is taken as the one that its own read added, so a file given
# for two corners is read as two views with the same figures.
define_corners {*}$corners
set cells {}
foreach corner $corners {
    set path $::env(LIBERTY_$corner)
    if {![file exists $path] || [file size $path] == 0} {
        error "no $corner view at $path"
    }
    set before [liberty_libraries]
    read_liberty -corner $corner $path
    set added {}
    foreach library [liberty_libraries] {
        if {$library ni $before} {
            lappend added $library
        }
    }
    if {[llength $added] != 1} {
        error "reading $path added [llength $added] libraries"
    }
    set cell [[lindex $added 0] find_liberty_cell bogor_mds]
    if {$cell eq "NULL" || $cell eq ""} {
        error "$path has no cell bogor_mds"
    }
    dict set cells $corner $cell
    puts "check: $corner view $path, library [[lindex $added 0] name]"
}

# List the single-bit outputs that clk launches in the SS view
set outputs {}
foreach arc_set [[dict get $cells SS] timing_arc_sets] {
    if {[$arc_set role] ne "Reg Clk to Q" || [[$arc_set from] name] ne "clk"} {
        continue
    }
    set output [[$arc_set to] name]
    if {![string match {*\[*} $output] && $output ni $outputs} {
        lappend outputs $output
    }
}
if {$outputs eq {}} {
    error "the SS view has no single-bit output launched by clk"
}
puts "check: [llength $outputs] outputs launched by clk ([join $outputs {, }])"

# Write a wrapper around one instance
set channel [open $work_dir/corner_check.v w]
puts $channel "module corner_check (clk, [join $outputs {, }]);"
puts $channel "  input clk;"
set connections [list ".clk(clk)"]
foreach output $outputs {
    puts $channel "  output $output;"
    lappend connections ".$output\($output\)"
}
puts $channel "  bogor_mds u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work_dir/corner_check.v
link_design corner_check

# Time each output in each corner into the integration load
# Each view's arcs already hold the block's insertion delay, so the clock at
# the port is propagated and adds nothing.
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_output_delay 0 -clock clk [all_outputs]
proc clock_to_output {port corner} {
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max -scenes $corner] 0]
    if {$path_end eq ""} {
        error "no path to $port at $corner"
    }
    return [sta::time_sta_ui [$path_end data_arrival_time]]
}

# Require FF faster than TT, and TT faster than SS, on every output
set failures 0
puts [format "check: %-28s %8s %8s %8s" output SS TT FF]
foreach output $outputs {
    set delay {}
    foreach corner $corners {
        dict set delay $corner [clock_to_output $output $corner]
    }
    set ordered [expr {[dict get $delay FF] < [dict get $delay TT] && [dict get $delay TT] < [dict get $delay SS]}]
    puts [format "check: %-28s %8.1f %8.1f %8.1f ps%s" $output \
        [dict get $delay SS] [dict get $delay TT] [dict get $delay FF] [expr {$ordered ? "" : "  out of order"}]]
    if {!$ordered} {
        incr failures
    }
}
if {$failures > 0} {
    error "$failures of [llength $outputs] outputs are not faster at FF than at TT and at TT than at SS"
}
puts "check: PASS, FF < TT < SS on all [llength $outputs] outputs"
