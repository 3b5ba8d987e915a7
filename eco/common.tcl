# Bogor-MDS ECO 1 shared steps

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
