# Bogor-MDS clock insertion delay and skew

# Run with openroad -exit, one corner a session (LATENCY_CORNER is SS, TT or
# FF). Reads LATENCY_ODB, extracts its parasitics and writes one line per
# clock to LATENCY_OUT. Exits 1 when a clock reaches no register.

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir    $project_dir/build/views
set odb_file     $::env(LATENCY_ODB)
set corner       $::env(LATENCY_CORNER)
set out_file     $::env(LATENCY_OUT)

if {![file exists $odb_file]} {
    puts "latency: $odb_file does not exist"
    exit 1
}

# Read the views of one corner
suppress_message STA 1212
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views_dir/fakeram7_256x32.lef
read_lef $views_dir/fakeregfile_64x64.lef
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
        set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} {
            puts "latency: expected one $corner library for $group $vt, found [llength $files]"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $views_dir/fakeram7_256x32.lib
read_liberty $views_dir/fakeregfile_64x64.lib
read_db $odb_file

# Extract the routed parasitics and read the functional constraints
# The extracted parasitics reach the timer only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file [file rootname $out_file].spef
write_spef $spef_file
read_spef $spef_file
set ::clock_tree_built 1
cd $project_dir
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Measure the late arrival of the rising edge at each register clock pin
# Registers and macros count alike. The derates of the SDC apply, so the
# figures are the late edge as setup sees it. A pin behind an inverter sees
# its rising edge half a period later, which is taken off.
set channel [open $out_file w]
puts $channel [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner sinks min_ps mean_ps max_ps skew_ps]
set failed 0
foreach clock {clk ring_clk tck} {
    # Require a built tree, whose root buffer is nearly the port's only load
    set loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
    if {$loads > 16} {
        puts "latency: $clock drives $loads pins from its port, so it has no clock tree"
        set failed 1
        continue
    }

    set arrivals {}
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival <= 0} {
            continue
        }
        if {$arrival >= $half} {
            set arrival [expr {$arrival - $half}]
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        puts "latency: $clock reaches no register with a propagated arrival"
        set failed 1
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%-10s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $arrivals] \
        $low $mean $high [expr {$high - $low}]]
    puts $channel $line
    puts "latency: $line"
}
close $channel
exit $failed
