# Hand-off netlists

source [file join [file dirname [info script]] handoff_common.tcl]

set netlist $handoff_dir/$design.v
set physical_netlist $handoff_dir/${design}_physical.v
file delete $netlist $physical_netlist

load_database

# Write the netlist with every cell
write_verilog $physical_netlist
require_product $physical_netlist

# Write the netlist without taps and fillers
set physical_only [physical_masters]
puts "handoff: physical-only masters [join $physical_only {, }]"
write_verilog -remove_cells $physical_only $netlist
require_product $netlist
