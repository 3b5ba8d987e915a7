# Bogor-MDS targets outside sign-off

# Run with openroad -exit. Reads TARGETS_ODB (the routed database) and
# TARGETS_REPORT (the report.json of a whole sign-off run), writes
# TARGETS_OUT, and exits 1 when a target is missed or a figure can't be read.

package require json

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir    $project_dir/build/views
set odb_file     $::env(TARGETS_ODB)
set report_file  $::env(TARGETS_REPORT)
set out_file     $::env(TARGETS_OUT)

set failures {}
set lines {}

proc record {name value limit verdict} {
    global failures lines
    lappend lines [format "%-40s %-28s %-24s %s" $name $value $limit $verdict]
    puts "targets: $name $value ($limit) $verdict"
    if {$verdict ne "pass" && $verdict ne "figure"} {
        lappend failures $name
    }
}

# Read the routed database
foreach file [list $odb_file $report_file] {
    if {![file exists $file]} {
        puts "targets: $file does not exist"
        exit 1
    }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views_dir/fakeram7_256x32.lef
read_lef $views_dir/fakeregfile_64x64.lef
read_db $odb_file
set block [ord::get_db_block]

# Count cells, SLVT cells and hold buffers
# Taps, fillers and decaps are physical only and count in neither figure.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TAPCELL} $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    puts "targets: no standard cells in $odb_file"
    exit 1
}

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
record slvt_share_pct [format "%.1f%% (%d of %d)" $share $slvt $cells] "at most 28%" \
    [expr {$share <= 28.0 ? "pass" : "FAIL"}]

# Hold buffers
set share [expr {100.0 * $hold_area / $cell_area}]
record hold_buffer_area_pct [format "%.2f%% (%d, %.1f um2)" $share $hold_count $hold_area] "under 10%" \
    [expr {$share < 10.0 ? "pass" : "FAIL"}]

# Utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
record utilization_pct [format "%.1f%%" $utilization] "54% at the start" figure

# Static IR drop at 1.25 times the workload's power
# Static drop is linear in current, so the sign-off figure at the workload's
# power is scaled by 1.25 and held to 3%.
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report figures ir_drop_pct]} {
    record ir_drop_pct_at_125 "missing" "under 3%" "FAIL: $report_file has no ir_drop_pct"
} else {
    set drop [expr {1.25 * [dict get $report figures ir_drop_pct]}]
    record ir_drop_pct_at_125 [format "%.2f%%" $drop] "under 3%" [expr {$drop < 3.0 ? "pass" : "FAIL"}]
}

# Write the table
set channel [open $out_file w]
puts $channel [format "%-40s %-28s %-24s %s" target measured limit verdict]
puts $channel [join $lines \n]
close $channel
if {[llength $failures]} {
    puts "targets: FAIL ([join $failures {, }])"
    exit 1
}
puts "targets: PASS, table in $out_file"
exit 0
