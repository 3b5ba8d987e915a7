# Hand-off abstract against the database

source [file join [file dirname [info script]] handoff_common.tcl]

set lef $::env(CHECK_LEF)
if {![file exists $lef] || [file size $lef] == 0} {
    error "no abstract at $lef"
}

# Set the edge of each interface, as the floorplan places its pins
set edges {
    north {clk rst_n dispatch_* commit_*}
    west {store_*}
    east {grant_* cancel_* verify_* forward_* replay_* train_*}
    south {ring_* scan_* test_mode tck tms tdi tdo trst_n}
}
proc port_edge {name} {
    global edges
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

# Read the abstract
# Each pin keeps its direction, use and shapes as {layer x1 y1 x2 y2} in um.
set channel [open $lef r]
set words [regexp -all -inline {\S+} [string map {";" " ; "} [read $channel]]]
close $channel
set macro ""
set size {}
set pins {}
set obstructions {}
set pin ""
set layer ""
set in_obstruction 0
for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
        MACRO {set macro [lindex $words [incr index]]}
        SIZE {set size [list [lindex $words $index+1] [lindex $words $index+3]]}
        PIN {
            set pin [lindex $words [incr index]]
            dict set pins $pin {direction "" use "" shapes {}}
        }
        DIRECTION - USE {
            if {$pin ne ""} {
                dict set pins $pin [string tolower $word] [lindex $words [incr index]]
            }
        }
        OBS {set in_obstruction 1}
        LAYER {set layer [lindex $words [incr index]]}
        RECT {
            set shape [list $layer {*}[lmap value [lrange $words $index+1 $index+4] {format %.3f $value}]]
            incr index 4
            if {$in_obstruction} {
                lappend obstructions $shape
            } elseif {$pin ne ""} {
                dict with pins $pin {lappend shapes $shape}
            }
        }
        END {
            set next [lindex $words $index+1]
            if {$pin ne "" && $next eq $pin} {
                set pin ""
                incr index
            } elseif {$in_obstruction && $next ne $macro} {
                set in_obstruction 0
            }
        }
    }
}
if {$macro ne $design || [llength $size] != 2} {
    error "$lef has no macro $design with a size"
}

load_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [format %.3f [expr {double([$die dx]) / $dbu}]]
set height [format %.3f [expr {double([$die dy]) / $dbu}]]
set failures {}
if {[format %.3f [lindex $size 0]] != $width || [format %.3f [lindex $size 1]] != $height} {
    lappend failures "size [join $size { x }] um, the die is $width x $height um"
}
puts "check: $lef, macro $design of [join $size { x }] um, [dict size $pins] pins"

# Compare every signal port with its pin
set signals 0
set counted {}
foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    if {![dict exists $pins $name]} {
        lappend failures "$name has no pin"
        continue
    }
    set pin [dict get $pins $name]
    if {[dict get $pin use] ne "SIGNAL" || [dict get $pin direction] ne [$terminal getIoType]} {
        lappend failures "$name is [dict get $pin use] [dict get $pin direction], the database has [$terminal getIoType]"
    }
    set expected {}
    foreach pin_shape [$terminal getBPins] {
        foreach box [$pin_shape getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]]
        }
    }
    if {[lsort $expected] ne [lsort [dict get $pin shapes]]} {
        lappend failures "$name is at [dict get $pin shapes], the database has $expected"
    }

    # Require each shape on the edge of its interface
    set edge [port_edge $name]
    if {$edge eq ""} {
        lappend failures "$name belongs to no edge"
        continue
    }
    dict incr counted $edge
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x1 y1 x2 y2
        set touching [switch -- $edge {
            north {expr {$y2 == $height}}
            south {expr {$y1 == 0}}
            east {expr {$x2 == $width}}
            west {expr {$x1 == 0}}
        }]
        if {!$touching} {
            lappend failures "$name at $x1 $y1 $x2 $y2 is off the $edge edge"
        }
        if {$layer in {M8 M9}} {
            lappend failures "$name has a shape on $layer, which carries only power"
        }
    }
}
puts "check: [dict size $counted] edges, [join [lmap {edge count} $counted {string cat "$edge " $count}] {, }] signal pins"

# Reject pins that the database lacks
dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} {
        continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
        lappend failures "pin $name is not a port of the database"
    }
}

# Require the supplies on M9 and nothing else on M8 and M9
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $net] || [dict get $pins $net use] ne $use} {
        lappend failures "no $use pin $net"
        continue
    }
    set layers [lsort -unique [lmap shape [dict get $pins $net shapes] {lindex $shape 0}]]
    if {$layers ne {M9}} {
        lappend failures "$net has shapes on [join $layers {, }], not on M9 alone"
    }
    puts "check: $net on M9, [llength [dict get $pins $net shapes]] straps"
}

# Require obstructions over the whole block on the signal layers
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {[list $layer 0.000 0.000 $width $height] ni $obstructions} {
        lappend failures "$layer is not obstructed over the whole block"
    }
}

if {$failures ne {}} {
    foreach failure [lrange $failures 0 19] {
        puts "check: $failure"
    }
    error "[llength $failures] faults in $lef"
}
puts "check: PASS, $signals signal pins as in the database, on their edges, with M1 to M7 obstructed"
