# Hand-off abstract

source [file join [file dirname [info script]] handoff_common.tcl]

set lef $handoff_dir/$design.lef
file delete $lef

load_database

# Write the abstract
# Each layer that the block uses is blocked over its whole area. That is M1
# to M9, so the top routes no signal across the block and meets its supply at
# the M9 pins.
write_abstract_lef -bloat_occupied_layers $lef
require_product $lef

# Require both supply pins
set channel [open $lef r]
set text [read $channel]
close $channel
foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;" $text]} {
        file delete $lef
        error "$lef has no $net pin, so it was deleted"
    }
}
puts "handoff: the abstract has the VDD and VSS pins"
