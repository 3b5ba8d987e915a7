# Bogor-MDS flow settings

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set run_dir      $::env(FLOW_RUN_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir    $::env(VIEWS_DIR)
set sdc_file     $::env(FLOW_SDC)
set design       bogor_mds

set predictor_master fakeram7_256x32
set regfile_master   fakeregfile_64x64
set lockup_master    DLLx1_ASAP7_75t_R
set tap_master       TAPCELL_ASAP7_75t_L
set scan_chains      16

file mkdir $run_dir/reports

# Read the physical views
proc read_physical {} {
    global platform_dir views_dir predictor_master regfile_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $views_dir/$predictor_master.lef
    read_lef $views_dir/$regfile_master.lef
}

# Read the timing views at the slow corner
# The macro views are typical only, so the macros get their own derate in the SDC.
proc read_timing {} {
    global platform_dir views_dir predictor_master regfile_master
    suppress_message STA 1212
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {LVT RVT SLVT} {
            set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
            if {[llength $files] != 1} {
                error "expected one SS library for $group $vt, found [llength $files]"
            }
            read_liberty [lindex $files 0]
        }
    }
    read_liberty $views_dir/$predictor_master.lib
    read_liberty $views_dir/$regfile_master.lib
}

# Keep cells out of repair
# Lockup latches and clock gates keep the cells that the scan stage and the
# RTL chose. Scan flops may be resized, because a broadcast register drives
# every slot of its queue bank and SDFHx1 gave it 216 ps of slew.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DLL* DHL*}

# Set the wire parasitics
# The platform leaves M8 and M9 without resistance, which stops the IR analysis.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Load and save stage databases
proc load_stage {name} {
    global run_dir
    read_timing
    read_db $run_dir/$name.odb
    set_parasitics
}

proc save_stage {name} {
    global run_dir
    write_db $run_dir/$name.odb
    puts "Saved $run_dir/$name.odb"
}

# Read and check the constraints
# Any warning while the SDC is read (a pattern that matches nothing, a delay
# on the wrong direction) stops the flow.
proc read_constraints {} {
    global sdc_file run_dir
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_file} message]
    set sdc_log [sta::redirect_string_end]
    puts -nonewline $sdc_log
    if {$failed} {
        error "reading $sdc_file failed: $message"
    }
    if {[regexp {WARNING|ERROR|Warning|Error} $sdc_log]} {
        error "the SDC gave warnings, see above"
    }
    foreach clock {clk ring_clk tck} {
        if {[info exists ::at_$clock]} {
            puts "flow: $clock port budgets count from [set ::at_$clock]"
        }
    }
}

# An input or endpoint that check_setup lists is accepted only when a
# set_max_delay times a path through it, as for the resets, which cross into
# their clocks by synchronizers. Anything else that check_setup finds stops
# the flow.
proc has_timed_path {direction name} {
    if {$direction eq "from"} {
        set object [get_ports $name]
    } else {
        set object [get_pins $name]
    }
    sta::redirect_string_begin
    report_checks -$direction $object -path_delay max -format end
    set text [sta::redirect_string_end]
    return [expr {![string match "*No paths found*" $text] && [regexp {\d} $text]}]
}

proc check_constraints {stage} {
    global run_dir
    sta::redirect_string_begin
    check_setup -verbose
    set findings [sta::redirect_string_end]
    set report $run_dir/reports/${stage}_check_setup.rpt
    set channel [open $report w]
    puts -nonewline $channel $findings
    close $channel

    set problems {}
    set section ""
    foreach line [split $findings \n] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "*missing set_input_delay*" $section] && [has_timed_path from $name]} {
            puts "check_setup: $name has no input delay and is bounded by set_max_delay"
        } elseif {[string match "unconstrained endpoint*" $section] && [has_timed_path to $name]} {
            puts "check_setup: $name is bounded by set_max_delay"
        } else {
            lappend problems "$section: $name"
        }
    }
    if {$problems ne {}} {
        puts [join $problems \n]
        error "check_setup found problems, see $report"
    }
    puts "check_setup: clean"
}

# Count overflowing gcells
# The router writes its congestion report only when gcells overflow, so a
# missing report means none.
proc count_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[string match *congestion* $line]} {
                incr overflow
            }
        }
        close $channel
    }
    return $overflow
}

# Count placed cells
proc is_physical_only {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

proc report_cell_counts {stage} {
    set cells 0
    set area 0.0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only $inst]} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "%s: %d standard cells, %.1f um2, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
    return [list $cells $area $slvt]
}

# Map the free sites of every row
# Fixed cells, macros and placement blockages are taken. Cells that global
# placement left overlapping are not, since detailed placement moves them.
proc map_free_sites {} {
    global row_segments row_taken
    set block [ord::get_db_block]
    set row_segments {}
    set row_taken {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] \
            [[$row getSite] getWidth] [$row getOrient]]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
        dict for {y segments} $row_segments {
            set top [lindex $segments 0 2]
            if {$y < [$box yMax] && [$box yMin] < $top} {
                dict lappend row_taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Place a cell in the free sites nearest to a point
# The point is the cell's wanted lower-left corner. Rows within 3 um are
# tried first, then within 10 um.
proc place_in_free_sites {inst x y} {
    global row_segments row_taken
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach reach {3000 10000} {
        dict for {row_y segments} $row_segments {
            if {abs($row_y - $y) > $reach} {
                continue
            }
            set taken [lsort -integer -index 0 [expr {[dict exists $row_taken $row_y] ? [dict get $row_taken $row_y] : {}}]]
            foreach segment $segments {
                lassign $segment left right top site orient
                set start $left
                foreach interval [concat $taken [list [list $right $right]]] {
                    lassign $interval taken_left taken_right
                    set end [expr {min($taken_left, $right)}]
                    set low [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
                    set high [expr {$left + (($end - $width - $left) / $site) * $site}]
                    if {$low <= $high} {
                        set wanted [expr {$left + round(double($x - $left) / $site) * $site}]
                        set place_x [expr {min(max($wanted, $low), $high)}]
                        set cost [expr {abs($place_x - $x) + abs($row_y - $y)}]
                        if {$best eq {} || $cost < [lindex $best 0]} {
                            set best [list $cost $place_x $row_y $orient]
                        }
                    }
                    set start [expr {max($start, $taken_right)}]
                    if {$start >= $right} {
                        break
                    }
                }
            }
        }
        if {$best ne {}} {
            break
        }
    }
    if {$best eq {}} {
        error "no free sites near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for [$inst getName]"
    }
    lassign $best cost place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    dict lappend row_taken $place_y [list $place_x [expr {$place_x + $width}]]
    return $cost
}

# Buffer a port at its pin
# The port keeps its net, and the logic moves to a new net behind the buffer.
# The buffer is fixed beside the pin, so every later stage times the port as
# built. Returns the distance moved from the pin.
proc buffer_port {bterm master} {
    global port_buffers
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set name "port_buffer_[incr port_buffers]"
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master $name]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    return [place_in_free_sites $buffer $x $y]
}

# Keep the port buffers from repair
# The net between a port and its buffer is kept, so repair can neither remove
# the buffer nor put another in front of it. The buffer itself may be resized.
# Kept cells would stop the placer's timing repair, which can't buffer a net
# with a kept load (RSZ-3006). The buffers stay fixed through global placement
# and are then released, so legalization can make room for a larger size.
proc keep_port_buffers {status} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match port_buffer_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getBTerms] ne {}} {
                    $net setDoNotTouch 1
                }
            }
            $inst setPlacementStatus $status
            incr kept
        }
    }
    puts "Kept the port nets of $kept port buffers, which are $status"
}

# Find the net that an input port drives, behind its buffer if it has one
proc port_logic_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[string match port_buffer_* [[$iterm getInst] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# A port switches when its net has logic on it and no tie cell drives it
proc port_switches {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITerms] eq {}} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Count the violations that detailed routing left
proc route_violations {report} {
    set violations 0
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $channel
    }
    return $violations
}
