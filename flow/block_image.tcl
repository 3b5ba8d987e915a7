# Bogor-MDS block picture shapes

source [file join [file dirname [info script]] common.tcl]

# Draw the final database unless IMAGE_STAGE names another stage
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "final"}]
read_db $run_dir/$stage.odb
set block [ord::get_db_block]
set shapes $run_dir/$stage.block
set out [open $shapes w]

proc put_box {out kind name box} {
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Write the outline and the pins
put_box $out die bogor_mds [$block getDieArea]
put_box $out core bogor_mds [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    put_box $out pin [$bterm getName] [$bterm getBBox]
}

# Write the macros and the placed standard cells
# Fill, tap and decap cells carry no logic and would hide the rest.
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        put_box $out macro [$inst getName] [$inst getBBox]
    } elseif {![is_physical_only $inst] && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        put_box $out cell [$inst getName] [$inst getBBox]
        incr cells
    }
}
close $out
puts "Wrote $shapes with $cells standard cells"
