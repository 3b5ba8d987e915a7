# Bogor-MDS power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 carry only power, from bumps at a 50 um pitch. Each rail has a
# 2 um strap every 6 um on both, so every 25 um bump pad lies over three to
# five straps of its net (power_sources.toml lists them).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the upper cuts apart
# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros
# Every macro has its supply pins as M4 bars across its width. M5 straps over
# it take them up to the core grid on M6. The halo matches the floorplan's
# keep-out, 2 um at the pin edges and two rows above and below, since a
# wider one leaves the rows beside a macro without straps.
define_pdn_grid -name macros -macro -cells [list $predictor_master $regfile_master] \
    -halo {2.0 0.54 2.0 0.54} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Buffer every switching port at its pin
# Clock ports get their tree's root buffer, and the scan ports are buffered
# once the scan stage has wired them. The buffers are placed after the grid,
# as every other cell is.
map_free_sites
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set farthest 0
set constant_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk ring_clk tck} || [string match scan_in* $name] || [string match scan_out* $name]} {
        continue
    }
    if {![port_switches $bterm]} {
        lappend constant_ports $name
        continue
    }
    set farthest [expr {max($farthest, [buffer_port $bterm $buffer_master])}]
}
puts [format "Buffered %d ports, farthest %.2f um from its pin; no logic or a constant on %s" \
    $port_buffers [ord::dbu_to_microns $farthest] [join $constant_ports {, }]]
global_connect
keep_port_buffers FIRM

# Check supply connections
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $run_dir/reports/pdn_$net.rpt
}

# Write the bump feed points
# Bumps stand on a 50 um lattice centred on the die, VDD and VSS in a
# checkerboard, each a 25 um pad. The IR check reads one square per bump, and
# sign-off reads points on the M9 straps under each pad.
set bump_pitch 50.0
set bump_size 25.0
set supply_volts 0.7
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set first_x [expr {fmod($die_width / 2 + $bump_pitch / 2, $bump_pitch)}]
set first_y [expr {fmod($die_height / 2 + $bump_pitch / 2, $bump_pitch)}]

set m9 [[$block getTech] findLayer M9]
set points_file [open $run_dir/power_sources.toml w]
puts $points_file "# Written by flow/pdn.tcl: bump feed points on the M9 straps"
puts $points_file {[power]}
foreach net {VDD VSS} {
    set vsrc [open $run_dir/bumps_$net.vsrc w]
    set points {}
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set column 0
    for {set x $first_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        set row 0
        for {set y $first_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net eq $net} {
                puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $bump_size [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
                foreach strap $straps {
                    lassign $strap x_min x_max y_min y_max
                    set strap_x [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]]
                    if {abs($strap_x - $x) > $bump_size / 2} {
                        continue
                    }
                    set y_low [expr {max($y - $bump_size / 2, [ord::dbu_to_microns $y_min])}]
                    set y_high [expr {min($y + $bump_size / 2, [ord::dbu_to_microns $y_max])}]
                    foreach fraction {0.1 0.5 0.9} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y_low + $fraction * ($y_high - $y_low)}]]
                    }
                }
            }
            incr row
        }
        incr column
    }
    close $vsrc
    if {$points eq {}} {
        error "no M9 strap of $net lies under a bump"
    }
    puts $points_file "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "$net: [llength $points] feed points"
}
close $points_file

save_stage 2_pdn
