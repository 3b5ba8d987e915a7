# Bogor-MDS layout outline for pictures

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_IMAGE_STAGE)
read_db $run_dir/$stage.odb
set block [ord::get_db_block]
set out [open $run_dir/$stage.shapes w]

proc box_line {kind box} {
    return [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Write the outline, macros and blockages
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach blockage [$block getBlockages] {
    puts $out [box_line blockage [$blockage getBBox]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out [box_line macro [$inst getBBox]]
    }
}

# Measure cell density in bins of eight rows
# Each bin reports the share of its area covered by cells, and the share of
# that covered by scan flops and lockup latches.
set bin [expr {8 * 270}]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
array set cell_area {}
array set flop_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    set key $column,$row
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set cell_area($key) [expr {[info exists cell_area($key)] ? $cell_area($key) + $area : $area}]
    if {[regexp {^(SDFH|DLL)} [$master getName]]} {
        set flop_area($key) [expr {[info exists flop_area($key)] ? $flop_area($key) + $area : $area}]
    }
}
foreach key [array names cell_area] {
    lassign [split $key ,] column row
    set x [expr {[$core xMin] + $column * $bin}]
    set y [expr {[$core yMin] + $row * $bin}]
    set flops [expr {[info exists flop_area($key)] ? $flop_area($key) : 0.0}]
    puts $out [format "density %.3f %.3f %.3f %.3f %.3f %.3f" \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {$x + $bin}]] [ord::dbu_to_microns [expr {$y + $bin}]] \
        [expr {$cell_area($key) / double($bin * $bin)}] [expr {$flops / $cell_area($key)}]]
}
# Add the gcells that overflow after the last repair
set congestion $run_dir/reports/congestion_final.rpt
if {$stage eq "5_global_route" && [file exists $congestion]} {
    set channel [open $congestion]
    while {[gets $channel line] >= 0} {
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            puts $out "congestion $x0 $y0 $x1 $y1"
        }
    }
    close $channel
}
close $out
puts "Wrote $run_dir/$stage.shapes"
