# Bogor-MDS detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 5_global_route
if {![grt::have_routes]} {
    error "5_global_route.odb holds no global routes"
}

# Route signals up to M7
# The layers are set with the parasitics: signals on M2 to M7, reaching the
# cells' pins on M1, and M8 and M9 carry only power. The thread count is
# pinned so that the routes repeat exactly.
set route_threads $::env(ROUTE_THREADS)
set_thread_count $route_threads
detailed_route \
    -output_drc $run_dir/reports/detail_route_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1

# Count what is left
set violations [route_violations $run_dir/reports/detail_route_drc.rpt]
puts "flow: detailed route left $violations violations"

save_stage 5_route
