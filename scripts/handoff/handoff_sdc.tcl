# Hand-off constraints of one mode

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}
cd $project_dir

# Take the mode's files from constraints/, or from another folder laid out
# the same way, such as a case under tests/cases
set constraints_dir constraints
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
    set constraints_dir $::env(HANDOFF_CONSTRAINTS)
}
set mode_files [concat [list $constraints_dir/$mode.sdc] [lsort [glob -nocomplain $constraints_dir/$mode/*.sdc]]]
if {![file exists [lindex $mode_files 0]]} {
    error "no constraints for mode '$mode' at [lindex $mode_files 0]"
}
set sdc $handoff_dir/bogor_mds_$mode.sdc
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    set sdc $::env(HANDOFF_SDC_OUT)
}
file delete $sdc

# Read the reference registers' arrivals at each corner
# The timing session of each corner writes "arrival CLOCK MEAN EARLY LATE PIN".
foreach corner $corners {
    set file $handoff_dir/timing/${mode}_$corner.figures
    if {![file exists $file]} {
        error "no timing figures at $file, so the budgets can't be resolved"
    }
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "arrival"} {
            lassign $line - clock mean early late pin
            dict set arrivals $clock $corner [list $mean $early $late $pin]
        }
    }
    close $channel
}
if {![info exists arrivals]} {
    error "the timing figures of $mode hold no clock arrival"
}

# Quote one word as SDC
# Object queries stay as written, numbers lose their rounding noise, and a
# word with spaces or brackets is braced.
proc sdc_word {word} {
    if {[regexp {^\[.*\]$} $word]} {
        return $word
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [format %.6g $word]
    }
    if {$word eq "" || [regexp {[\s\[\]$"{}\\;]} $word]} {
        return "{$word}"
    }
    return $word
}

proc object_query {command args} {
    return "\[[join [concat [list $command] [lmap word $args {sdc_word $word}]] { }]\]"
}

# Write a recorded command, with the comment that stood above it
set output {}
set pending_comment {}
proc emit {words} {
    global output pending_comment
    if {$pending_comment ne {}} {
        lappend output "" {*}$pending_comment
        set pending_comment {}
    }
    lappend output [join [lmap word $words {sdc_word $word}] { }]
}

# Resolve a port delay that counts from the mean arrival
# The budget keeps counting from the clock pin of the register nearest the
# mean arrival, which the timing session of the chosen corner names, as it
# does in sign-off. The timer then takes that pin's early or late arrival on
# each side and removes the pessimism on the part of the tree that the pin
# shares with the port's register, as sign-off does. A budget resolved into
# a fixed delay instead lost that credit and read hold at a port 22.4 ps
# below the database (run 19).
proc port_delay {command words} {
    global arrivals
    set clock ""
    set reference ""
    set sides {}
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {set clock [lindex $words [incr index]]}
            -reference_pin {set reference [lindex $words [incr index]]}
            -max - -min {lappend sides [string range $word 1 end]}
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend flags $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {$reference eq ""} {
        emit [concat [list $command] $words]
        return
    }
    if {$reference ne "mean_arrival" || ![dict exists $arrivals $clock]} {
        error "$command counts from $reference of clock '$clock', which has no measured arrival"
    }
    lassign $positional delay objects
    set reference_pin "\[get_pins \$${clock}_reference\]"
    set side_flags [lmap side $sides {string cat - $side}]
    emit [concat [list $command -clock $clock -reference_pin $reference_pin] $flags $side_flags [list $delay $objects]]
}

proc record_command {command args} {
    if {$command in {set_input_delay set_output_delay}} {
        port_delay $command $args
    } else {
        emit [concat [list $command] $args]
    }
}

# Read a constraint file one command at a time
# A comment block stands above the next command that writes a constraint,
# and a blank line ends it, as does the next block.
proc include_file {path} {
    global reader pending_comment
    if {$path eq "/opt/signoff/sdc.tcl"} {
        return
    }
    if {![file exists $path]} {
        error "constraint file $path does not exist"
    }
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set comment {}
    set command ""
    foreach line $lines {
        if {$command eq ""} {
            if {[regexp {^\s*#} $line]} {
                lappend comment [string trim $line]
                continue
            }
            if {[string trim $line] eq ""} {
                set comment {}
                continue
            }
        }
        append command $line \n
        if {![info complete $command] || [regexp {\\\n$} $command]} {
            continue
        }
        if {$comment ne {}} {
            set pending_comment $comment
            set comment {}
        }
        $reader eval $command
        set command ""
    }
    if {$command ne ""} {
        error "$path ends inside a command"
    }
}

proc unresolved {args} {
    error "mean_clock_arrival gives one corner's number and is not resolved for the hand-off"
}

# Evaluate the mode's constraints with every SDC command recorded
set reader [interp create]
$reader eval {catch {rename unknown {}}}
$reader hide source
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                 all_inputs all_outputs all_clocks all_registers} {
    $reader alias $command object_query $command
}
$reader alias source include_file
$reader alias at_mean_arrival apply {{clock} {list -clock $clock -reference_pin mean_arrival}}
$reader alias mean_clock_arrival unresolved
$reader alias unknown record_command
foreach file $mode_files {
    include_file $file
}
interp delete $reader

# Write the file
# The arrivals are set for one corner in each session that reads the file.
set header [list \
    "# Bogor-MDS hand-off constraints, mode $mode" \
    "# Written by scripts/handoff/handoff_sdc.tcl from [join $mode_files {, }]" \
    "" \
    "# Pick the corner" \
    "# Set bogor_mds_corner to SS, TT or FF before reading this file. Every port" \
    "# budget counts from its clock's arrival at the clock pin of the register" \
    "# nearest the mean arrival, as -reference_pin gives it. That register" \
    "# differs by corner; its early and late arrivals are noted beside it." \
    "if {!\[info exists bogor_mds_corner\]} {" \
    "    set bogor_mds_corner SS" \
    "}" \
    "" \
    "# Name the reference registers' clock pins" \
    "switch -- \$bogor_mds_corner {"]
foreach corner $corners {
    lappend header "    $corner {"
    foreach clock [lsort [dict keys $arrivals]] {
        lassign [dict get $arrivals $clock $corner] mean early late pin
        lappend header [format "        # %s arrives there at %.1f ps early, %.1f ps late" $clock $early $late] \
            "        set ${clock}_reference [sdc_word $pin]"
    }
    lappend header "    }"
}
lappend header \
    "    default {" \
    "        error \"bogor_mds_corner must be SS, TT or FF, not '\$bogor_mds_corner'\"" \
    "    }" \
    "}" "" \
    "set_units -time ps -capacitance fF"
set footer [list "" "# Time the routed netlist with its clock trees" \
    "set_propagated_clock \[all_clocks\]" \
    "set_operating_conditions -analysis_type on_chip_variation"]
set channel [open $sdc w]
puts $channel [join [concat $header $output $footer] \n]
close $channel
puts "handoff: wrote $sdc ([llength [lsearch -all -regexp $output {^[a-z]}]] commands)"
foreach clock [lsort [dict keys $arrivals]] {
    set figures {}
    foreach corner $corners {
        lassign [dict get $arrivals $clock $corner] mean early late pin
        lappend figures [format "%s %.1f to %.1f" $corner $early $late]
    }
    puts "handoff: $clock budgets count from [join $figures {, }] ps"
}
