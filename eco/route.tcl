# Bogor-MDS ECO 1 route of the touched nets

source [file join [file dirname [info script]] .. flow common.tcl]

set source $::env(ECO_ROUTE_SOURCE)
set target $::env(ECO_ROUTE_TARGET)
load_stage $source
set block [ord::get_db_block]

# Collect the touched nets and the nets of the pins the router named
set nets {}
set channel [open $run_dir/$::env(ECO_TOUCHED)]
while {[gets $channel name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the database"
    }
    dict set nets $name $net
}
close $channel
set touched [dict size $nets]
set named 0
foreach pin [split [string trim $::env(ECO_ROUTE_PINS)] \n] {
    if {$pin eq ""} {
        continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
        error "the router named $pin, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr named
    }
}
puts "ECO: $touched touched nets and $named nets of pins without access to route again"

# Destroy their wires inside an incremental global route
set congestion_report $run_dir/reports/congestion_$target.rpt
file delete -force $congestion_report
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental -congestion_report_file $congestion_report
set channel [open $run_dir/${target}_nets.txt w]
# Make every net that has no wire again, with its pins
# The incremental route takes only the nets that it sees created or changed,
# and a net that the patch session created and never routed gets no guide
# from a new connection of its pins (run 28's first route left all 44 new
# nets without a wire and without a violation).
set unwired 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    } else {
        set fresh [odb::dbNet_create $block ${name}_fresh]
        $fresh setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
        dict set nets $name $fresh
        incr unwired
    }
    puts $channel $name
    puts "reroute: $name"
}
puts "ECO: $unwired of them had no wire"
close $channel
global_route -end_incremental
puts "flow: ECO global route overflow in [count_overflow $congestion_report] gcells"

# Route the nets without wires
# The router stops with DRT-1231 on a pin that it can't reach from its old
# wires. eco/eco1.sh then names that pin's net as well and starts again.
set route_report $run_dir/reports/${target}_drc.rpt
file delete $route_report
set_thread_count $::env(ROUTE_THREADS)

# Block the free tracks beside the clock wires that stay, if listed
set keepout {}
if {[info exists ::env(ECO_KEEPOUT)] && $::env(ECO_KEEPOUT) ne ""} {
    set tech [[ord::get_db] getTech]
    set obstructions_before [llength [$block getObstructions]]
    set channel [open $::env(ECO_KEEPOUT)]
    while {[gets $channel line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        lappend keepout [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
    close $channel
    puts "ECO: [llength $keepout] obstructions beside clock wires"
}
if {[catch {detailed_route \
        -output_drc $route_report \
        -droute_end_iter 64 \
        -or_seed 1 \
        -verbose 1} message]} {
    puts "flow: ECO route stopped: $message"
    exit 3
}
foreach obstruction $keepout {
    odb::dbObstruction_destroy $obstruction
}
if {$keepout ne {} && [llength [$block getObstructions]] != $obstructions_before} {
    error "the clock keep-out left [llength [$block getObstructions]] obstructions, not $obstructions_before"
}
set violations [route_violations $route_report]
puts "flow: ECO route left $violations violations"
if {$violations > 0} {
    error "the ECO route left $violations violations"
}

# Check that every net to route has its wire
set missing {}
dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
        lappend missing $name
    }
}
if {$missing ne {}} {
    error "[llength $missing] nets have no wire after the route: [lrange $missing 0 9]"
}
save_stage $target
