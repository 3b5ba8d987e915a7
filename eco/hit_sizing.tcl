# Bogor-MDS ECO 1 thresholds of the new cells on the hit paths

source [file join [file dirname [info script]] common.tcl]

# Read the routed patch, its parasitics and the new cells
set stage $::env(ECO_SIZING_STAGE)
read_func_timing $run_dir/$stage.odb $run_dir/$stage.spef
set block [ord::get_db_block]
set new_cells [read_names $run_dir/repaired_cells.txt]

# Swap new cells on each hit register's worst path to SLVT
# The copied hit term is a chain of AND5 cells, one level more than the
# repaired logic it replaces. A threshold swap keeps the footprint and the
# pins, so no wire changes, and only new cells are touched.
set swapped 0
foreach copy {0 1} limit $::env(ECO_HIT_LIMITS) {
    set pins [get_pins "u_predictor.predict_${copy}_hit*/D"]
    for {set pass 0} {$pass < 10} {incr pass} {
        set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
        set slack [get_property $path slack]
        if {$slack >= $limit} {
            break
        }
        set changed 0
        foreach point [get_property $path points] {
            set inst [[get_property $point pin] instance]
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {[dict exists $new_cells $name] && [regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
                replace_cell $name [get_lib_cells "*/${base}_ASAP7_75t_SL"]
                puts "ECO: $name from $master to ${base}_ASAP7_75t_SL"
                incr changed
                incr swapped
            }
        }
        if {!$changed} {
            break
        }
    }
    set slack [get_property [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0] slack]
    puts [format "ECO: setup into predict_%s_hit at SS %.1f ps, release 1.1 %.1f ps" $copy $slack $limit]
    if {$slack < $limit} {
        error "the setup into predict_${copy}_hit stays below release 1.1's"
    }
}
puts "ECO: $swapped cells swapped"
if {$swapped > 0} {
    write_db $run_dir/$stage.odb
    puts "Saved $run_dir/$stage.odb"
}
