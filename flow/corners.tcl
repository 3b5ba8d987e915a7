# Bogor-MDS slow and fast corners

# Read the timing views at SS and FF
# The macro views are typical only, so both corners read the same file and
# the SDC doubles the derate on the macros. The dates are the platform's, since
# the kit also holds a later SIMPLE RVT library at FF.
proc read_timing_corners {} {
    global platform_dir views_dir predictor_master regfile_master
    suppress_message STA 1212
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            foreach vt {LVT RVT SLVT} {
                set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
                if {[llength $files] != 1} {
                    error "expected one $tag library for $group $vt, found [llength $files]"
                }
                read_liberty -corner $corner [lindex $files 0]
            }
        }
        read_liberty -corner $corner $views_dir/$predictor_master.lib
        read_liberty -corner $corner $views_dir/$regfile_master.lib
    }
}

# Load a stage database at both corners
proc load_stage_corners {name} {
    global run_dir
    read_timing_corners
    read_db $run_dir/$name.odb
    set_parasitics
}

# Report slack at both corners
proc report_corner_slack {label} {
    foreach corner {slow fast} {
        puts [format "flow: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# Count the hold buffers that repair_timing named hold*
proc report_hold_buffers {label} {
    set count 0
    set hold_area 0.0
    set total_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only $inst]} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set total_area [expr {$total_area + $area}]
        if {[string match hold* [$inst getName]]} {
            incr count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "flow: %s hold buffers %d, %.1f um2, %.2f%% of cell area" $label $count $hold_area \
        [expr {100.0 * $hold_area / $total_area}]]
}
