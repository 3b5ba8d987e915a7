# Bogor-MDS scan_enable settling time

# Run with openroad -exit after the SS latency run, whose SPEF it reads.
# Reads SETTLE_ODB and SETTLE_SPEF, times the shift mode at SS and writes the
# time that scan_enable takes to reach every scan flop and clock gate to
# SETTLE_OUT. Exits 1 when scan_enable reaches no such pin or is not timed.

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir    $project_dir/build/views
set odb_file     $::env(SETTLE_ODB)
set spef_file    $::env(SETTLE_SPEF)
set out_file     $::env(SETTLE_OUT)
set sdc_files    [expr {[info exists ::env(SETTLE_SDC)] ? $::env(SETTLE_SDC) : "constraints/shift.sdc constraints/shift/exceptions.sdc"}]

foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} {
        puts "scan_enable: $file does not exist"
        exit 1
    }
}

# Read the SS views and the routed parasitics
suppress_message STA 1212
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views_dir/fakeram7_256x32.lef
read_lef $views_dir/fakeregfile_64x64.lef
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
    }
}
read_liberty $views_dir/fakeram7_256x32.lib
read_liberty $views_dir/fakeregfile_64x64.lib
read_db $odb_file
read_spef $spef_file

# Read the shift constraints
set ::clock_tree_built 1
cd $project_dir
foreach sdc $sdc_files {
    source $sdc
}
set_propagated_clock [all_clocks]

# Take the worst setup and hold slack of the paths from the port
# A path end is read before the next search, which reuses it.
set slacks {}
foreach side {max min} {
    set path_end [lindex [find_timing_paths -from [get_ports scan_enable] -path_delay $side -group_path_count 1] 0]
    if {$path_end eq ""} {
        puts "scan_enable: no timed $side path from the port"
        exit 1
    }
    dict set slacks $side [get_property $path_end slack]
    dict set endpoints $side [get_full_name [get_property $path_end endpoint]]
}
set setup_slack [dict get $slacks max]
set hold_slack [dict get $slacks min]

# Find the latest arrival at the scan enable pins
# Every scan flop's SE pin and every clock gate's SE pin is reached from the
# scan_enable port alone, so the latest arrival there less the arrival at the
# port's own load is the time that the network takes to settle.
set port_net [[[ord::get_db_block] findBTerm scan_enable] getNet]
set port_load [lindex [lmap iterm [$port_net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
}] 0]
if {$port_load eq ""} {
    puts "scan_enable: the port drives no pin"
    exit 1
}
set port_arrival [get_property $port_load arrival_max_rise]
set port_fall [get_property $port_load arrival_max_fall]
if {$port_arrival eq "" || $port_fall eq ""} {
    puts "scan_enable: the port has no arrival, so shift does not time it"
    exit 1
}
set pins 0
set latest 0.0
set latest_pin ""
foreach pin [get_pins -hierarchical */SE] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        puts "scan_enable: [get_full_name $pin] has no arrival"
        exit 1
    }
    incr pins
    set settle [expr {max($rise - $port_arrival, $fall - $port_fall)}]
    if {$settle > $latest} {
        set latest $settle
        set latest_pin [get_full_name $pin]
    }
}
if {$pins == 0} {
    puts "scan_enable: no SE pin found"
    exit 1
}

set period [get_property [get_clocks clk] period]
set input_delay [expr {$period * 0.4}]

# Write the figures
set channel [open $out_file w]
puts $channel [format "scan_enable reaches %d SE pins, the last %.1f ps after the port (%s)" $pins $latest $latest_pin]
puts $channel [format "shift at SS: setup slack %.1f ps at %s, hold slack %.1f ps at %s, from %.0f ps after the clk edge" \
    $setup_slack [dict get $endpoints max] $hold_slack [dict get $endpoints min] $input_delay]
puts $channel [format "scan_enable must be steady %.1f ps before the next clk edge" [expr {$period - $input_delay - $setup_slack}]]
close $channel
puts [format "scan_enable: %d SE pins, settles %.1f ps after the port, setup %.1f ps, hold %.1f ps in shift at SS" \
    $pins $latest $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    puts "scan_enable: FAIL, a path from scan_enable misses in shift"
    exit 1
}
