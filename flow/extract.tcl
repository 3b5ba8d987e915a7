# Bogor-MDS parasitics of the routed database

source [file join [file dirname [info script]] common.tcl]

# Extract in a session of its own
# Extraction drops the router's patches from the database it reads, so this
# session writes the SPEF and never the database.
read_physical
read_db $run_dir/$::env(FLOW_EXTRACT_SOURCE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/$::env(FLOW_EXTRACT_SOURCE).spef
puts "Saved $run_dir/$::env(FLOW_EXTRACT_SOURCE).spef"
