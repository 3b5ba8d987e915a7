# Hand-off netlist and constraints

source [file join [file dirname [info script]] handoff_common.tcl]

set netlist $handoff_dir/$design.v
set sdc $handoff_dir/$design.sdc
file delete $netlist $sdc

read_corner SS
load_database

# Write the netlist without taps, fillers and decaps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $netlist
require_product $netlist

# Write the func constraints as sign-off reads them
# With the trees built, the clocks are propagated and the port budgets count
# from the register nearest the mean clock arrival, which the SDC names as a
# reference pin. The parasitics are read first, so that the same register is
# chosen as with the extracted layout.
read_spef $handoff_dir/$design.spef
set ::clock_tree_built [clock_trees_built]
read_constraints constraints/func.sdc
puts [format "handoff: func at SS with these parasitics, worst setup slack %.1f ps" [sta::worst_slack -max]]
write_sdc -no_timestamp $sdc

# State the units, which write_sdc leaves to the libraries
set channel [open $sdc r]
set text [read $channel]
close $channel
if {[regsub -line {^current_design bogor_mds$} $text "&\nset_units -time ps -capacitance fF" text] != 1} {
    error "$sdc has no current_design line"
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
require_product $sdc
