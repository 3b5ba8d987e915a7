# Bogor-MDS fill and final database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners $::env(FLOW_FINAL_SOURCE)

# Fill the empty sites
# Only plain fillers go in after routing, because decap cells placed over
# routed wires can break M1 spacing. Each gap takes the filler of the
# threshold voltage of its neighbours, so all three flavours are offered.
set fill_masters {}
foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Write the database and the DEF
# Both are written before any extraction, which would drop the router's
# patches.
save_stage final
write_def $run_dir/final.def
puts "Saved $run_dir/final.def"
write_verilog -remove_cells [concat $fill_masters $tap_master] $run_dir/final.v
puts "Saved $run_dir/final.v"
