# Bogor-MDS ECO shared steps

source [file join [file dirname [info script]] .. flow common.tcl]

# Read a list of names, one a line, into a dictionary
proc read_names {path} {
    set names {}
    set channel [open $path]
    while {[gets $channel name] >= 0} {
        dict set names $name 1
    }
    close $channel
    return $names
}

# Time a database in func at SS as sign-off does
proc read_func_timing {odb spef} {
    global project_dir
    read_timing
    read_db $odb
    read_spef $spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    set ::SIGNOFF_CORNER SS
    cd $project_dir
    source constraints/func.sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
}

# Keep every signal net that no new cell drives, and count the others
proc keep_start_nets {new_cells} {
    set new_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driven_by_new 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
                set driven_by_new 1
            }
        }
        if {$driven_by_new} {
            incr new_nets
        } else {
            set_dont_touch [get_nets -quiet [$net getName]]
        }
    }
    return $new_nets
}

# Note the cells and nets that the database already keeps from repair
proc kept_objects {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            dict set kept cell:[$inst getName] 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            dict set kept net:[$net getName] 1
        }
    }
    return $kept
}

# Release what a repair kept for itself alone
# A kept cell stays kept in the saved database, and the route then can't
# connect its pins to a net that it makes again (ODB-0369).
proc release_kept {kept} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && ![dict exists $kept cell:[$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && ![dict exists $kept net:[$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}
