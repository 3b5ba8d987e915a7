# Bogor-MDS setup into the predictor hit registers

source [file join [file dirname [info script]] common.tcl]

# Time the database in func at SS, as sign-off does
read_func_timing $::env(HIT_ODB) $::env(HIT_SPEF)

# Report the worst path into each hit register
foreach copy {0 1} {
    set pins [get_pins -quiet "u_predictor.predict_${copy}_hit*/D"]
    if {[llength $pins] != 1} {
        error "found [llength $pins] data pins of predict_${copy}_hit"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    puts [format "hit: setup into predict_%s_hit at SS %.1f ps from %s" $copy \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    report_checks -to $pins -path_delay max -fields {slew cap fanout} -digits 1
}
