# Bogor-MDS parasitics of a routed database

source [file join [file dirname [info script]] common.tcl]

# Extract in a session of its own
# Extraction drops the router's patches from the database it reads, so this
# session writes the SPEF and never the database. The database is read alone,
# without the LEFs, and the cut resistances are set as sign-off sets them, so
# that both extract the same network.
set stage $::env(FLOW_EXTRACT_SOURCE)
read_db $run_dir/$stage.odb
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/$stage.spef
puts "Saved $run_dir/$stage.spef"
