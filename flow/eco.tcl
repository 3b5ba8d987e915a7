# Bogor-MDS timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set source $::env(FLOW_ECO_SOURCE)
set round $::env(FLOW_ECO_ROUND)
load_stage_corners $source
set block [ord::get_db_block]

# Read the parasitics ahead of the constraints
# The extracted routes stand for every net that the ECO leaves alone. The
# placement estimate comes first only to set the resizer's source, because
# the SPEF then replaces it; the resizer estimates each net that it creates or
# reconnects from then on. The port budgets measure the clock arrivals when
# the SDC is read, so the parasitics must be there first, as at sign-off.
proc read_parasitics {source} {
    global run_dir
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $run_dir/$source.spef
    }
}

# Log the port budgets' reference registers
proc report_budget_references {label} {
    foreach clock {clk ring_clk tck} {
        set words [set ::at_$clock]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            puts "flow: ECO round $::round $label, budgets of $clock from its clock edge"
            continue
        }
        set pin [lindex $words $index+1]
        set means [lmap corner {slow fast} {mean_clock_arrival $clock $corner}]
        set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
        set offsets [lmap corner {slow fast} mean $means {
            format "%+.1f ps at %s" [expr {[sta::time_sta_ui [dict get $arrivals $corner]] - $mean}] $corner
        }]
        puts "flow: ECO round $::round $label, budgets of $clock from [get_full_name $pin], [join $offsets {, }] from the mean"
    }
}

# Note every cell's master
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route
# The router writes an incremental route's congestion report to the file
# that the session's first global_route names, so it is named here.
set congestion_report $run_dir/reports/congestion_eco.rpt
file delete -force $congestion_report
global_route -start_incremental -congestion_report_file $congestion_report

# Give every tied input a tie cell of its own
# One TIEHI drove about 800 pins (the TAP flops' unused set inputs and the
# macros' write masks), and sign-off reads a 9.5 ns slew on that net. The
# repair replaces every tie cell of the master, even those that drive one pin
# already, so it runs only where a tie cell is still shared.
foreach {master output} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set shared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set net [[$inst findITerm $output] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
                incr shared
            }
        }
    }
    if {$shared > 0} {
        repair_tie_fanout $master/$output
    }
}
global_connect

# Time the edited netlist
# The tie cells go in before any parasitics are read, because the resizer
# refuses to start while nets that were edited outside it wait for an
# estimate.
read_parasitics $source
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
report_budget_references "routed"
report_corner_slack "round $round, routed,"

# Repair slew and capacitance
repair_design -slew_margin 15 -cap_margin 10 -verbose

# Read the constraints again on the repaired netlist
read_constraints
set_propagated_clock [all_clocks]
report_budget_references "repaired"

# Repair setup with scan_enable low, with a margin
# The functional, capture and mbist modes hold scan_enable low, and shift
# times it against the 10 ns shift cycle, so the flow SDC's 1.111 ns bound
# from scan_enable would only draw buffers. The margin covers the nets that the ECO
# builds, which are timed on placement estimates until they are routed. On
# run 17 the estimate read 23.5 ps more slack than the route gave, on the
# path from store_0_tag[0] through the new wire buffer wire8218.
set setup_margin 25
set_case_analysis 0 [get_ports scan_enable]
report_corner_slack "round $round, scan_enable low,"

# Size cells only
# A buffer removal stops the incremental global route with GRT-0703. On run
# 21's routed database a trial that allowed sizing and that move stopped
# there, and one that allowed every move but that one finished. Runs 19 and 20 met setup
# here by sizing and threshold swaps alone, so the moves that add or
# reconnect cells stay out too.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -verbose \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
unset_case_analysis [get_ports scan_enable]

# Repair hold with scan_enable free, keeping the setup margin
# A hold cell is kept off any net where a load would fall within the margin
# of its setup limit, so it goes on the branch of the short path. In run 17 an
# HB4 delay cell on the segment that the store_0_tag[0] path shares with a
# short path into u_store_buffer.odd_write[80] cost 16.3 ps of setup.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_buffer_percent 30 -verbose
set_dont_use $dont_use_cells

# List the hold cells that sit on a setup path within the margin
set_case_analysis 0 [get_ports scan_enable]
report_corner_slack "round $round, repaired, scan_enable low,"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $run_dir/reports/eco_round${round}_setup.rpt
set tight 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack < $setup_margin} {
        incr tight
        puts [format "ECO: hold cell %s drives a setup path with %.1f ps" [$inst getName] $slack]
    }
}
unset_case_analysis [get_ports scan_enable]
puts "flow: ECO round $round, $tight new hold cells on setup paths within $setup_margin ps"

# Legalize only the new and resized cells
# Every other cell is locked, so that its routes stay as they are.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# Destroy the wires of the changed nets
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
puts "ECO: [dict size $nets] changed nets to route again"

# Destroy the wires that reach a pin away from its access points
# The router reaches some pins on their M2 shapes (the scan flops' SE, SI
# and D), one gcell away from the pin's preferred access point on M1. An
# incremental route then maps that wire end to the pin in a worker that
# holds none of the pin's access points and stops with DRT-1231, on nets
# that the ECO never touched. Such nets are routed again from their access
# points. Macro pins are left out, since the router reaches them anywhere
# along their M4 shapes.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell {x y} {
    global grid_x grid_y
    return [list [lsearch -bisect -integer -sorted $grid_x $x] [lsearch -bisect -integer -sorted $grid_y $y]]
}
set off_access 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
        continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x0 y0
        set cells [lmap ap [$iterm getPrefAccessPoints] {
            lassign [$ap getPoint] x y
            gcell [expr {$x0 + $x}] [expr {$y0 + $y}]
        }]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getRoutingLevel] > 1} {
                lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $cells]
            }
        }
    }
    if {$shapes eq {}} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    set away 0
    while {!$away} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            continue
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layers [list $layer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set layer [lindex $layers 1]
        } else {
            continue
        }
        lassign $point x y
        foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1 cells
            if {$shape_layer in $layers && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [gcell $x $y] ni $cells} {
                set away 1
                break
            }
        }
    }
    if {$away} {
        dict set nets [$net getName] $net
        incr off_access
    }
}
puts "ECO: $off_access more nets reach a pin away from its access points"

dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "flow: ECO round $round global route overflow in [count_overflow $congestion_report] gcells"
save_stage 5_eco_unrouted

# Route the changed nets
# An incremental route that stops or leaves violations hands over to
# eco_route.tcl, which routes the whole block in a session of its own.
set route_report $run_dir/reports/eco_route_drc.rpt
file delete $route_report
set_thread_count $::env(ROUTE_THREADS)
if {[catch {detailed_route \
        -output_drc $route_report \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1} message]} {
    puts "flow: ECO round $round incremental route stopped: $message"
    exit 3
}
set violations [route_violations $route_report]
puts "flow: ECO round $round incremental route left $violations violations"
if {$violations > 0} {
    exit 3
}
report_hold_buffers eco
report_cell_counts eco

save_stage 5_eco
