# Bogor-MDS floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_physical
read_timing
read_verilog $run_dir/1_synth.v
link_design $design
read_constraints
check_constraints floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Set the outline
# The outline is fixed at the frozen RTL: 1.6 to 1, sized from the synthesized
# cell and macro area at 54% starting utilization with a 2.16 um margin round
# the core. Heights are multiples of 2.16 um, which is eight rows and 45 M4
# tracks, so macros stay on rows and their pins on tracks.
set die_width 165.888
set die_height 103.680
set margin 2.16
set row_grid 2.16
set column_grid 0.432
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitics

# Find macros
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Place a macro by its lower-left corner, relative to the core
# Heights are rounded down, so a macro set flush with the north edge stays inside.
proc place_on_grid {inst x y orientation} {
    global margin row_grid column_grid
    set x [expr {$margin + [snap $x $column_grid]}]
    set y [expr {$margin + floor($y / $row_grid + 1e-6) * $row_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "  %-45s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Set the macro spacing
# Kit macros have every pin on their west edge, so facing pairs put the left
# macro in MY and share one channel between the two pin edges. Backs of two
# macros stand two halos apart, which leaves no row between them.
# Pins are on the west edges only, so the halo above and below a macro is two
# rows, which leaves rows for the north strip and the bus channel.
set halo 2.0
set halo_y 0.54
set back_gap [expr {2 * $halo}]
set predictor_channel 5.0
set gateway 10.0
set store_channel 18.5
set bus_channel 20.0
set row_min 14.0

# Place the west band
# The predictor banks stand in two facing pairs along the north edge, one
# pair for each dispatch slot. Their channels are for wiring only. A strip of
# rows above them holds the north port buffers and the dispatch input
# registers, since about 106 dispatch and commit pins stand over the row.
puts "West band"
set banks {}
foreach index {0 1 2 3} {
    lappend banks [find_macro $predictor_master "u_predictor.u_bank_$index.*"]
}
set predictor_width [macro_width [lindex $banks 0]]
set predictor_height [macro_height [lindex $banks 0]]
set north_strip 3.24
set predictor_y [expr {$core_height - $predictor_height - $north_strip}]
set x 0.0
foreach bank $banks orientation {MY R0 MY R0} gap [list $predictor_channel $back_gap $predictor_channel $back_gap] {
    place_on_grid $bank $x $predictor_y $orientation
    set x [expr {$x + $predictor_width + $gap}]
}
set predictor_end [expr {$x - $back_gap}]

# Set the rows of the lower macros
# Each queue bank has one row of macros, and a horizontal bus channel between
# the two rows carries the write and read buses across the block.
set payload_0 [find_macro $regfile_master "u_queue_bank_0.*"]
set payload_1 [find_macro $regfile_master "u_queue_bank_1.*"]
set regfile_width [macro_width $payload_0]
set regfile_height [macro_height $payload_0]
set row_0_y [expr {$core_height / 2 + $bus_channel / 2}]
set row_1_y [expr {$core_height / 2 - $bus_channel / 2 - $regfile_height}]

# The payload macros stand east of the predictor row, each in the row of its
# queue bank, so no column holds a predictor bank above a payload macro. In
# the rows, the bus channel and the strips above and below them stay open to
# the queue banks. Stacked flush from the south edge they closed the banks
# into a pocket, and global routing sent wires from the banks to the middle
# band round the predictor row. The 10 um gateway in front of the upper
# payload macro's pins leads down to the queue banks.
set payload_x [expr {$predictor_end + $gateway}]
if {$row_0_y + $regfile_height > $core_height} {
    error "the macro rows do not fit in a core of height $core_height um"
}
place_on_grid $payload_0 $payload_x $row_0_y R0
place_on_grid $payload_1 $payload_x $row_1_y R0
set west_end [expr {$payload_x + $regfile_width}]

# Place the middle band
# Each row holds two facing pairs, data and then address.
puts "Middle band"
set middle_start [expr {$west_end + $back_gap}]
foreach bank {0 1} row_y [list $row_0_y $row_1_y] {
    set x $middle_start
    foreach kind {data address} {
        set even [find_macro $regfile_master "u_store_buffer.u_${kind}_q${bank}_even.*"]
        set odd [find_macro $regfile_master "u_store_buffer.u_${kind}_q${bank}_odd.*"]
        place_on_grid $even $x $row_y MY
        set x [expr {$x + $regfile_width + $store_channel}]
        place_on_grid $odd $x $row_y R0
        set x [expr {$x + $regfile_width + $back_gap}]
    }
}
set middle_end [expr {$x - $back_gap}]
set east_width [expr {$core_width - $middle_end - $halo}]
puts [format "Bands: west 0 to %.2f, middle %.2f to %.2f, east %.2f to %.2f um" \
    $west_end $middle_start $middle_end $middle_end $core_width]
if {$east_width < $row_min} {
    error [format "the east band is %.1f um wide, under %.1f um" $east_width $row_min]
}

# Keep cells off the macro edges
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set keepout_x [expr {int($halo * $dbu)}]
    set keepout_y [expr {int($halo_y * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
        [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
}

# Keep cells out of the predictor channels
foreach left {0 2} {
    set box [[lindex $banks $left] getBBox]
    set right_box [[lindex $banks [expr {$left + 1}]] getBBox]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [$right_box xMin] [$box yMax]
}

# Insert taps
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo_y
source $platform_dir/openRoad/tapcell.tcl

# Remove rows too short for a tap
# A row segment under 14 um between macros can be left without a tap. Such
# segments are removed with their end caps, so no cell can be placed there.
set short_rows {}
foreach row [$block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] dx]] < $row_min} {
        lappend short_rows $row
    }
}
set removed_caps 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach row $short_rows {
        set row_box [$row getBBox]
        if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
            odb::dbInst_destroy $inst
            incr removed_caps
            break
        }
    }
}
foreach row $short_rows {
    odb::dbRow_destroy $row
}
puts "Removed [llength $short_rows] short row segments and $removed_caps end caps"

# Place pins by edge
# Pins are spread evenly over a stretch of their edge in the order given, on
# M5 tracks for the north and south edges and M4 tracks for east and west.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
                lappend matched $name
            }
        }
        if {$matched eq {}} {
            error "no port matches $pattern"
        }
        foreach name [lsort -dictionary $matched] {
            if {[lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    return $names
}

proc spread_pins {names edge from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            north {
                set layer M5
                set location [list [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}] [expr {$die_height - 0.2}]]
                set size {0.024 0.4}
            }
            south {
                set layer M5
                set location [list [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}] 0.2]
                set size {0.024 0.4}
            }
            west {
                set layer M4
                set location [list 0.2 [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}]]
                set size {0.4 0.024}
            }
            east {
                set layer M4
                set location [list [expr {$die_width - 0.2}] [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}]]
                set size {0.4 0.024}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# North: the core clock at the middle, dispatch and commit over the west band
spread_pins {clk} north [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]
spread_pins [ports_matching {rst_n dispatch_load_0_* dispatch_load_1_* dispatch_store_* dispatch_ready \
    dispatch_status_0_* dispatch_status_1_* commit_*}] north $margin [expr {$margin + $west_end}]

# West: store pipes below the predictor row, pipe 0 on top
spread_pins [lreverse [ports_matching {store_0_* store_1_* store_ready*}]] west \
    $margin [expr {$margin + $predictor_y - $halo}]

# East: training on top, then the lane of queue bank 0 and the lane of bank 1
set east_ports [ports_matching {train_* grant_0_* cancel_0 forward_0_* verify_0_* replay_0_* \
    grant_1_* cancel_1 forward_1_* verify_1_* replay_1_*}]
spread_pins [lreverse $east_ports] east $margin [expr {$die_height - $margin}]

# South: one pair of scan ports for each chain, with the ring and TAP under queue bank 1
set south_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == 3} {
        lappend south_ports {*}[ports_matching {ring_clk ring_rst_n ring_in ring_shift ring_capture \
            ring_update ring_out ring_busy tck trst_n tms tdi tdo scan_enable test_mode}]
    }
}
spread_pins $south_ports south $margin [expr {$die_width - $margin}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            set placed 1
        }
    }
    if {!$placed} {
        error "port [$bterm getName] has no pin"
    }
}

# Check the macros
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] is outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

save_stage 2_floorplan
