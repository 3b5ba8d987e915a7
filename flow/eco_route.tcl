# Bogor-MDS whole-block route of an ECO database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Route every net again on its guides
# This runs only when the incremental route of the ECO can't finish clean.
# Every signal and clock wire is destroyed and the guides are kept, which
# takes about 30 minutes on 12 threads.
load_stage_corners 5_eco_unrouted
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: destroyed the wires of $destroyed nets"

set route_report $run_dir/reports/eco_route_drc.rpt
file delete $route_report
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
    -output_drc $route_report \
    -droute_end_iter 64 \
    -or_seed 1 \
    -verbose 1
set violations [route_violations $route_report]
puts "flow: ECO whole-block route left $violations violations"
if {$violations > 0} {
    error "the whole-block route of the ECO left $violations violations"
}
report_hold_buffers eco
report_cell_counts eco

save_stage 5_eco
