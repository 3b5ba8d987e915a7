# Bogor-MDS clock slew at TT before routing

# Run with openroad -exit. Reads SLEW_ODB, a database with its clock trees
# built (4_cts.odb or 5_global_route.odb), estimates its wires from
# placement, and times the register clock pins at TT with the functional
# constraints. Writes the ten worst pins to SLEW_OUT and exits 1 when any pin
# is over SLEW_LIMIT_PS, when no register clock pin is found, or when a
# view is missing.
#
# Sign-off holds clock slew at TT to 60 ps on the extracted database. The
# placement estimate reads low: 56.5 ps on run 19 where sign-off then read
# 61.8 ps (s5), and 34.5 ps on run 20 against 38.7 ps (s6), 8.6% and 11.0%
# lower. The limit here is therefore 53 ps, which run 19 fails.

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir    $project_dir/build/views
set odb_file     $::env(SLEW_ODB)
set out_file     $::env(SLEW_OUT)
set limit        [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 53.0}]

if {![file exists $odb_file]} {
    puts "slew: $odb_file does not exist"
    exit 1
}

# Read the TT views
suppress_message STA 1212
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
        set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
        if {[llength $files] != 1} {
            puts "slew: expected one TT library for $group $vt, found [llength $files]"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
foreach view {fakeram7_256x32.lib fakeregfile_64x64.lib} {
    if {![file exists $views_dir/$view]} {
        puts "slew: $views_dir/$view does not exist; run make views"
        exit 1
    }
    read_liberty $views_dir/$view
}
read_db $odb_file

# Estimate the wires as the flow does, clock wires on M5
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
cd $project_dir
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Time every register clock pin, macros included, as sign-off's clock slew
# check counts them
set rows {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    lappend rows [list $slew [get_full_name $pin]]
}
if {$rows eq {}} {
    puts "slew: no register clock pin in $odb_file"
    exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        incr over
    }
}
set channel [open $out_file w]
puts $channel [format "clock slew at TT, placement estimate, %s: worst %.1f ps, %d of %d pins over %.1f ps" \
    [file tail $odb_file] [lindex $rows 0 0] $over [llength $rows] $limit]
foreach row [lrange $rows 0 9] {
    puts $channel [format "%8.1f ps  %s" {*}$row]
}
close $channel
puts [format "slew: worst %.1f ps at %s, %d of %d register clock pins over %.1f ps" \
    [lindex $rows 0 0] [lindex $rows 0 1] $over [llength $rows] $limit]
if {$over > 0} {
    puts "slew: FAIL"
    exit 1
}
puts "slew: PASS"
